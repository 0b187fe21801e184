# CLOCKS
set scan_period 10000.0

create_clock -name scan_clk -period $scan_period [get_ports scan_clk]
set_clock_uncertainty -setup [expr {0.03 * $scan_period}] [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# MODE
# Shift mode: every root mux selects scan_clk and the reset synchronizers are bypassed.
set_case_analysis 1 [get_ports scan_mode]
# Shift mode: scan flip-flops load from the chain.
set_case_analysis 1 [get_ports scan_en]
# Shift mode: the functional clocks are held low, and they stop at the root muxes anyway.
set_case_analysis 0 [get_ports {core_clk rx_clk[*] tx_clk}]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORTS
# The tester drives and samples every port on scan_clk, with 40% of the period outside on each side. The
# resets are held by the tester like any other input, so they are timed here too.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]
set scan_budget [expr {0.4 * $scan_period}]

set data_inputs [get_ports {rx_block[*] rx_header[*] rx_rst_n tx_rst_n core_rst_n scan_in[*] eg_valid eg_data[*] eg_sop eg_eop eg_bad eg_drop eg_vl[*] fc_release_* cfg_*}]
set_input_delay {*}$outside -max $scan_budget $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs

set_output_delay {*}$outside -max $scan_budget [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
