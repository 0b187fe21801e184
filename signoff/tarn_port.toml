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

# SCAN OUTPUTS
# Listed ahead of the other crossings because entries take crossings in order, and the flip-flop that
# ends a chain changes with placement and can be a FIFO row.
[[crossing]]
scheme = "other"
from = ["u_rx_path.*"]
to = ["scan_out"]
modes = ["func"]
reason = "Each scan output carries the last flip-flop of its chain, which placement may take from a lane clock. The output is read only in shift mode, on scan_clk."

# RESET SYNCHRONIZERS
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_rst_sync.meta_q", "u_core_rst_sync.sync_q"]
modes = ["func"]
reason = "The top's core reset is synchronized again in core_clk, asserted at once and released on the second edge."

[[crossing]]
scheme = "reset"
from = ["rx_rst_n"]
to = ["u_rx_path.g_lane[*].u_rst_sync.meta_q", "u_rx_path.g_lane[*].u_rst_sync.sync_q"]
modes = ["func"]
reason = "The receive reset has a synchronizer in each lane clock, asserted at once and released on the second edge."

[[crossing]]
scheme = "reset"
from = ["tx_rst_n"]
to = ["u_tx_path.u_tx_rst_sync.meta_q", "u_tx_path.u_tx_rst_sync.sync_q"]
modes = ["func"]
reason = "The transmit reset is synchronized in tx_clk, asserted at once and released on the second edge."

# ELASTIC BUFFERS
[[crossing]]
scheme = "synchroniser"
from = ["u_rx_path.g_lane[*].u_buffer.u_fifo.wr_ptr_gray"]
to = ["u_rx_path.g_lane[*].u_buffer.u_fifo.u_wr_ptr_sync.meta_q"]
reason = "Gray-coded write pointer of each receive lane's elastic buffer, so a sampled value is at most one code away."

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_path.g_lane[*].u_buffer.u_fifo.rd_ptr_gray"]
reason = "Gray-coded read pointer of each elastic buffer, taken back into its lane clock for the full flag."

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_path.g_lane[*].u_buffer.u_fifo.wr_up"]
reason = "Level that the lane's writer is up, which becomes the lane ready flag in core_clk."

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_path.g_lane[*].u_buffer.u_fifo.rd_ready"]
reason = "Level that the core side is ready, which permits the lane to write."

[[crossing]]
scheme = "qualified"
from = ["u_rx_path.g_lane[*].u_buffer.u_fifo.g_entry[*].row_q"]
reason = "Elastic-buffer rows are read only at slots that the synchronized write pointer shows as written, and a row is not written again before the synchronized read pointer has passed it."

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_path.g_lane[*].u_buffer.overflow_q", "u_rx_path.g_lane[*].u_buffer.overflow_ack_q"]
reason = "Overflow request of each lane and its acknowledge, levels held until the other side has seen them."

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_path.u_deskew.aligned_q"]
reason = "Lane lock level, which enables overflow counting in each lane clock and changes only at lock or unlock."

# TRANSMIT FIFO
[[crossing]]
scheme = "synchroniser"
from = ["u_tx_path.u_tx_fifo.u_fifo.wr_ptr_gray"]
to = ["u_tx_path.u_tx_fifo.u_fifo.u_wr_ptr_sync.meta_q"]
reason = "Gray-coded write pointer of the transmit FIFO, so a sampled value is at most one code away."

[[crossing]]
scheme = "synchroniser"
from = ["u_tx_path.u_tx_fifo.u_fifo.rd_ptr_gray"]
reason = "Gray-coded read pointer of the transmit FIFO, taken back into core_clk for the full flag and the row count."

[[crossing]]
scheme = "synchroniser"
from = ["u_tx_path.u_tx_fifo.u_fifo.wr_up", "u_tx_path.u_tx_fifo.u_fifo.rd_ready"]
reason = "Ready levels of the two sides of the transmit FIFO, which hold the pointers in step across a reset of either side."

[[crossing]]
scheme = "qualified"
from = ["u_tx_path.u_tx_fifo.u_fifo.g_entry[*].row_q"]
reason = "Transmit FIFO rows are read only at slots that the synchronized write pointer shows as written, and a row is not written again before the synchronized read pointer has passed it."

[[crossing]]
scheme = "synchroniser"
from = ["u_tx_path.u_tx_rst_sync.sync_q"]
reason = "Synchronized transmit reset, taken into core_clk as st_tx_ready, a level that changes only at a transmit reset."
