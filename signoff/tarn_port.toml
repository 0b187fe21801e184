include = "signoff/tarn_port.limits.toml"
design = "designs/tarn_port.json"

[files]
synth = "build/tarn_port/synth.v"
def = "build/tarn_port/final.def"
gds = "build/tarn_port/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tarn_port.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tarn_port.shift.sdc"]

# PHY RECEIVE AND TRANSMIT
[[timing.port]]
name = ["rx_block*", "rx_header*"]
modes = ["func"]
input_ns = [0.0, 1.0]
against = "pin"

[[timing.port]]
name = ["tx_block*", "tx_header*"]
modes = ["func"]
output_ns = [0.0, 1.1]
against = "pin"

# TOP-SIDE PORTS
[[timing.port]]
name = ["ig_*", "lk_*", "eg_*", "fc_*", "cfg_*", "st_*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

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

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to the next, inserted with the chains"
