# CLOCKS
set core_period 1000.0
set lane_period 2559.7
set bus_period 4000.0

create_clock -name core_clk -period $core_period [get_ports core_clk]
for {set lane 0} {$lane < 32} {incr lane} {
    create_clock -name rx_clk_$lane -period $lane_period [get_ports "rx_clk\[$lane\]"]
}
for {set port 0} {$port < 8} {incr port} {
    create_clock -name tx_clk_$port -period $lane_period [get_ports "tx_clk\[$port\]"]
}
create_clock -name hclk -period $bus_period [get_ports hclk]

# Setup uncertainty is 3% of each period (76.79 ps rounded up for the lane clocks).
set_clock_uncertainty -setup [expr {0.03 * $core_period}] [get_clocks core_clk]
set_clock_uncertainty -setup 76.8 [get_clocks {rx_clk_* tx_clk_*}]
set_clock_uncertainty -setup [expr {0.03 * $bus_period}] [get_clocks hclk]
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
# The register files have a typical view only, so their own delays get 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# PHY RECEIVE
# The PHY launches each lane with the clock that it sends, so the budget counts from the clock pin.
# Lane n of port p is rx_clk[4p+n], with rx_block[256p+64n+63:256p+64n] and two header bits.
for {set lane 0} {$lane < 32} {incr lane} {
    set lane_pins {}
    for {set bit [expr {64 * $lane}]} {$bit < 64 * $lane + 64} {incr bit} {
        lappend lane_pins "rx_block\[$bit\]"
    }
    lappend lane_pins "rx_header\[[expr {2 * $lane}]\]" "rx_header\[[expr {2 * $lane + 1}]\]"
    set_input_delay -clock rx_clk_$lane -max 1000 [get_ports $lane_pins]
    set_input_delay -clock rx_clk_$lane -min 0 [get_ports $lane_pins]
}

# PHY TRANSMIT
for {set port 0} {$port < 8} {incr port} {
    set port_pins {}
    for {set bit [expr {256 * $port}]} {$bit < 256 * $port + 256} {incr bit} {
        lappend port_pins "tx_block\[$bit\]"
    }
    for {set bit [expr {8 * $port}]} {$bit < 8 * $port + 8} {incr bit} {
        lappend port_pins "tx_header\[$bit\]"
    }
    set_output_delay -clock tx_clk_$port -max 1100 [get_ports $port_pins]
    set_output_delay -clock tx_clk_$port -min 0 [get_ports $port_pins]
}

# CENTRAL STAGE
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

set central_inputs [get_ports {cs_up_credit[*] cs_up_permit[*] cs_up_peer_up[*] cs_dn_valid[*] cs_dn_sop[*]
    cs_dn_eop[*] cs_dn_bad[*] cs_dn_data[*] cs_dn_class[*] cs_dn_req[*] cs_dn_peer_up[*]}]
set_input_delay {*}$core_outside -max 500 $central_inputs
set_input_delay {*}$core_outside -min 0 $central_inputs

set central_outputs [get_ports {cs_up_valid[*] cs_up_sop[*] cs_up_eop[*] cs_up_bad[*] cs_up_data[*]
    cs_up_class[*] cs_up_req[*] cs_up_link_up[*] cs_dn_credit[*] cs_dn_permit[*] cs_dn_link_up[*]}]
set_output_delay {*}$core_outside -max 500 $central_outputs
set_output_delay {*}$core_outside -min 0 $central_outputs

# FORWARDING ENGINE
set_input_delay {*}$core_outside -max 450 [get_ports {fe_rsp_valid[*] fe_rsp_port[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {fe_rsp_valid[*] fe_rsp_port[*]}]
set_output_delay {*}$core_outside -max 450 [get_ports {fe_req_valid[*] fe_req_dlid[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {fe_req_valid[*] fe_req_dlid[*]}]

# AHB-LITE
set bus_outside [at_mean_arrival hclk]

set bus_inputs [get_ports {ahb_hsel ahb_hwrite ahb_hready ahb_haddr[*] ahb_htrans[*] ahb_hsize[*] ahb_hburst[*]
    ahb_hprot[*] ahb_hwdata[*]}]
set_input_delay {*}$bus_outside -max 1800 $bus_inputs
set_input_delay {*}$bus_outside -min 0 $bus_inputs

set bus_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_output_delay {*}$bus_outside -max 1800 $bus_outputs
set_output_delay {*}$bus_outside -min 0 $bus_outputs

# SCAN PORTS
# The chains are unused in this mode, and the scan ports get 40% of the core period outside, like the
# partitions' own. A partition chain that starts in a receive or transmit lane takes its input in that
# lane's clock, so that input counts from the lane clock: chain 8p from rx_clk[4p], chain 8p+1 from
# rx_clk[4p+2] and chain 8p+7 from tx_clk[p], as the partition's stitching orders them (its timing view
# shows the same clock pins). Those lane clocks reach no register of the top, so the budget counts from
# their pins. The other inputs count from the core tree's mean arrival, and the top's last chain, which
# starts in the bus registers, from hclk's.
set core_scan_names {}
for {set chain 0} {$chain < 71} {incr chain} {
    if {$chain >= 64 || $chain % 8 ni {0 1 7}} {
        lappend core_scan_names "scan_in\[$chain\]"
    }
}
for {set port 0} {$port < 8} {incr port} {
    foreach {chain clock} [list [expr {8 * $port}] rx_clk_[expr {4 * $port}] [expr {8 * $port + 1}] \
        rx_clk_[expr {4 * $port + 2}] [expr {8 * $port + 7}] tx_clk_$port] {
        set lane_outside [at_mean_arrival $clock]
        set_input_delay {*}$lane_outside -max [expr {0.4 * $core_period}] [get_ports "scan_in\[$chain\]"]
        set_input_delay {*}$lane_outside -min 0 [get_ports "scan_in\[$chain\]"]
    }
}
set core_scan_inputs [get_ports $core_scan_names]
set bus_scan_inputs [get_ports {scan_in[71]}]
set_input_delay {*}$core_outside -max [expr {0.4 * $core_period}] $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_input_delay {*}$bus_outside -max [expr {0.4 * $core_period}] $bus_scan_inputs
set_input_delay {*}$bus_outside -min 0 $bus_scan_inputs
set_output_delay {*}$core_outside -max [expr {0.4 * $core_period}] [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]
# A partition chain that ends in a receive lane is launched there by the lane's clock, which has no
# common period with core_clk. The chains carry nothing in this mode, so one core period bounds those
# paths instead.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks {rx_clk_* tx_clk_*}] -to [get_ports {scan_out[*]}]
# Lane clocks and scan outputs: hold is meaningless between unrelated clocks.
set_false_path -hold -from [get_clocks {rx_clk_* tx_clk_*}] -to [get_ports {scan_out[*]}]

# RESETS
# The reset pins are asynchronous and reach only the clear pins of their synchronizers: core_rst_n and
# hresetn those at the top, rx_rst_n and tx_rst_n those in the partitions. The bound keeps the assertion
# within one core cycle of every synchronizer. The partitions' core_rst_n pins are driven by core_clk
# registers at the top, so they are timed as ordinary recovery and removal paths and need no exception.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {core_rst_n hresetn rx_rst_n[*] tx_rst_n[*]}]
# Hold on the asynchronous resets is meaningless, see the bound above.
set_false_path -hold -from [get_ports {core_rst_n hresetn rx_rst_n[*] tx_rst_n[*]}]

# BUS CROSSINGS
# The register requests and acknowledges cross between hclk and core_clk through two-stage
# synchronizers, and the data they qualify is held until the acknowledge returns, so one core cycle
# bounds every such path in both directions.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
# Bus to core: hold is meaningless between unrelated clocks.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
# Core to bus: acknowledges, read data and the core reset state.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
# Core to bus: hold is meaningless between unrelated clocks.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
