# CLOCKS
set core_period 1000.0
set lane_period 2559.7

create_clock -name core_clk -period $core_period [get_ports core_clk]
for {set lane 0} {$lane < 4} {incr lane} {
    create_clock -name rx_clk_$lane -period $lane_period [get_ports "rx_clk\[$lane\]"]
}
create_clock -name tx_clk -period $lane_period [get_ports tx_clk]

# Setup uncertainty is 3% of each period (76.79 ps rounded up for the lane clocks).
set_clock_uncertainty -setup [expr {0.03 * $core_period}] [get_clocks core_clk]
set_clock_uncertainty -setup 76.8 [get_clocks {rx_clk_* tx_clk}]
set_clock_uncertainty -hold 10 [get_clocks *]

# MODE
# Functional mode: the root muxes pass the functional clocks and the synchronizers drive the resets.
set_case_analysis 0 [get_ports scan_mode]
# Functional mode: scan flip-flops load their functional data.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: the tester holds scan_clk low, and it stops at the root muxes anyway.
set_case_analysis 0 [get_ports scan_clk]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PHY RECEIVE
# The PHY launches each lane with the clock that it sends, so the budget counts from the clock pin.
for {set lane 0} {$lane < 4} {incr lane} {
    set lane_pins {}
    for {set bit [expr {64 * $lane}]} {$bit < 64 * $lane + 64} {incr bit} {
        lappend lane_pins "rx_block\[$bit\]"
    }
    lappend lane_pins "rx_header\[[expr {2 * $lane}]\]" "rx_header\[[expr {2 * $lane + 1}]\]"
    set_input_delay -clock rx_clk_$lane -max 1000 [get_ports $lane_pins]
    set_input_delay -clock rx_clk_$lane -min 0 [get_ports $lane_pins]
}

# PHY TRANSMIT
set_output_delay -clock tx_clk -max 1100 [get_ports {tx_block[*] tx_header[*]}]
set_output_delay -clock tx_clk -min 0 [get_ports {tx_block[*] tx_header[*]}]

# CORE-SIDE PORTS
# The top registers every partition port on its side as well, so each side gets 40% of the core period
# for wire and logic outside, and the partition keeps 60% for its own side.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set core_budget [expr {0.4 * $core_period}]

set core_inputs [get_ports {eg_valid eg_data[*] eg_sop eg_eop eg_bad eg_drop eg_vl[*] fc_release_* cfg_*}]
set_input_delay {*}$outside -max $core_budget $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs

set core_outputs [get_ports {ig_* lk_* eg_credit fc_fccl* st_*}]
set_output_delay {*}$outside -max $core_budget $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# SCAN PORTS
# The chains are unused in this mode, and scan_out is given the core budget like the other north ports.
set_input_delay {*}$outside -max $core_budget [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $core_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# RESETS
# The resets are asynchronous and reach only the clear pins of their synchronizers. The bound keeps the
# assertion within one core cycle of every synchronizer, and hold has no meaning for an asynchronous edge.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {core_rst_n rx_rst_n tx_rst_n}]
# Hold on the asynchronous resets is meaningless, see the bound above.
set_false_path -hold -from [get_ports {core_rst_n rx_rst_n tx_rst_n}]

# RECEIVE CROSSINGS
# The elastic buffers and the lane ready flags cross from each lane clock into core_clk through
# synchronizers. Words are read only after the synchronized pointer shows them, so one core cycle bounds
# every such path.
for {set lane 0} {$lane < 4} {incr lane} {
    # Lane to core: elastic-buffer words, write pointer and lane ready flag.
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks rx_clk_$lane] -to [get_clocks core_clk]
    # Lane to core: hold is meaningless between unrelated clocks.
    set_false_path -hold -from [get_clocks rx_clk_$lane] -to [get_clocks core_clk]
    # Core to lane: read pointer and the core ready flag, into two-stage synchronizers.
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk_$lane]
    # Core to lane: hold is meaningless between unrelated clocks.
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk_$lane]
}

# TRANSMIT CROSSINGS
# Core to transmit: transmit FIFO words, write pointer and core ready flag, read after synchronization.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tx_clk]
# Core to transmit: hold is meaningless between unrelated clocks.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tx_clk]
# Transmit to core: read pointer and transmit ready flag, into two-stage synchronizers.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks tx_clk] -to [get_clocks core_clk]
# Transmit to core: hold is meaningless between unrelated clocks.
set_false_path -hold -from [get_clocks tx_clk] -to [get_clocks core_clk]

# GRAY POINTERS
# Each Gray pointer bus must reach its first synchronizer stage within 1.0 ns so that a sampled value is
# never more than one code away from the pointer.
set_max_delay 1000 -ignore_clock_latency -from [get_cells -hierarchical {*wr_ptr_gray*}] -to [get_cells -hierarchical {*u_wr_ptr_sync*meta_q*}]
# The same bound for the read pointers, which cross back into the writing domain.
set_max_delay 1000 -ignore_clock_latency -from [get_cells -hierarchical {*rd_ptr_gray*}] -to [get_cells -hierarchical {*u_rd_ptr_sync*meta_q*}]
