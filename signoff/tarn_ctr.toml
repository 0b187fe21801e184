include = "signoff/tarn_ctr.limits.toml"
design = "designs/tarn_ctr.json"
patience = 4

[files]
synth = "build/tarn_ctr/synth.v"
def = "build/tarn_ctr/final.def"
gds = "build/tarn_ctr/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tarn_ctr.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tarn_ctr.shift.sdc"]

# SCAN PORTS IN FUNCTIONAL MODE
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# SCAN SHIFT
# Every port is held to 40% of the scan clock in shift mode.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# DRIVERS AND LOADS
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# MACROS
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["tb/fakeregfile_128x64.sv"]

[[macro]]
name = "tarn_port"
lef = "build/tarn_port/views/tarn_port.lef"
gds = "build/tarn_port/final.gds"
lib = { slow = "build/tarn_port/views/tarn_port_slow.lib", fast = "build/tarn_port/views/tarn_port_fast.lib", typical = "build/tarn_port/views/tarn_port_typical.lib" }

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"
