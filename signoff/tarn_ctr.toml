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

# RESET SYNCHRONIZERS
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.meta_q", "u_core_reset_sync.sync_q", "u_core_reset_bus_sync.meta_q", "u_core_reset_bus_sync.sync_q"]
modes = ["func"]
reason = "The core reset is synchronized in core_clk for the top's logic and in hclk for the bus slave, asserted at once and released on the second edge."

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_hreset_sync.meta_q", "u_hreset_sync.sync_q"]
modes = ["func"]
reason = "The bus reset is synchronized in hclk, asserted at once and released on the second edge."

[[crossing]]
scheme = "other"
from = ["rx_rst_n", "tx_rst_n"]
to = ["u_port_*.rx_rst_n", "u_port_*.tx_rst_n"]
modes = ["func"]
reason = "The lane resets pass straight to the partitions, which synchronize them in each lane clock and in tx_clk. The partition's own crossings check verifies those synchronizers."

# REGISTER CROSSING
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.req_q", "u_regs.ack_q"]
reason = "Request and acknowledge toggles of the register crossing, levels that change once an access and are held until the other side has answered."

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.bus_write", "u_ahb_slave.bus_addr", "u_ahb_slave.bus_wdata"]
reason = "Access fields are loaded no later than the request toggle and held until the acknowledge returns. The core takes them only once its synchronized request differs from its acknowledge."

[[crossing]]
scheme = "qualified"
from = ["u_regs.bus_rdata"]
reason = "Read data is loaded with the acknowledge toggle and held until the next access. The bus slave takes it only once the synchronized acknowledge matches its request."

# SCAN PORTS
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_port_*.scan_in"]
modes = ["func"]
reason = "A partition chain may start in a lane clock. The scan inputs carry data only in shift mode, on scan_clk."

[[crossing]]
scheme = "other"
from = ["u_port_*.scan_out"]
to = ["scan_out"]
modes = ["func"]
reason = "A partition chain may end in a lane clock. The scan outputs are read only in shift mode, on scan_clk."
