set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/settings.tcl
source $flow_dir/tarn_port/settings.tcl
set results $::env(RESULTS_DIR)
set_thread_count $::env(THREADS)

# DESIGN
foreach lib $slow_libs {
    read_liberty $lib
}
read_db $results/pdn.odb

# SCAN FLIP-FLOPS
# The swap comes before the constraints are read, so that they name the scan flip-flops.
source $flow_dir/common/scan.tcl
set block [ord::get_db_block]
scan_swap $block

read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_dont_use $barred_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

# SCAN CHAINS
# The chains follow the first placement. The placer then takes in the chain wires, lockup latches and
# scan_en buffers from where they stand.
scan_stitch $block $scan_chains $results
global_connect
global_placement -timing_driven -incremental -density $place_density

# REPAIR
# Every port gets a buffer beside its pin, as sign-off asks, before slew and load are repaired.
estimate_parasitics -placement
buffer_ports -buffer_cell $repair_buffer

# buffer_ports leaves out the clock inputs and scan_clk, which is constant in this mode, so each of
# these gets a buffer of its own ahead of its root mux.
foreach port $clock_ports {
    insert_buffer -net [[[$block findBTerm $port] getNet] getName] -buffer_cell $clock_port_buffer
}
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
source $flow_dir/common/reports.tcl
report_stage place $results

# RESULTS
write_db $results/place.odb
write_def $results/place.def
