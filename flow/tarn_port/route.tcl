set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/settings.tcl
source $flow_dir/tarn_port/settings.tcl
source $flow_dir/tarn_port/modes.tcl
source $flow_dir/tarn_port/reports.tcl
set results $::env(RESULTS_DIR)
set_thread_count $::env(THREADS)

# DESIGN
read_corner_libraries
read_db $results/cts.odb
set ::clock_tree_built 1
read_functional_mode
read_shift_mode
source $platform_dir/setRC.tcl
set_dont_use $barred_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_routing_layer-$max_routing_layer

# GLOBAL ROUTE
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
global_route -congestion_report_file $results/reports/route.congestion.rpt -verbose

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
report_scenes route.global $results $timing_scenes
global_route -start_incremental
# The timer carries no slew on a net that case analysis holds constant, so the design repair would pass
# over the fanout of scan_mode, whose slew sign-off still checks. scan_mode is free for that repair alone.
unset_case_analysis [get_ports scan_mode]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
set_case_analysis 0 [get_ports scan_mode]
repair_timing -setup
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $results/reports/route.congestion.rpt

# DETAILED ROUTE
detailed_route -output_drc $results/reports/route.drc.rpt -droute_end_iter $route_iterations -verbose 1

# ANTENNAS
# The kit's LEF gives no antenna rules, so the check is expected to find nothing. Should a rule appear,
# the nets get metal bridges, since the kit has no diode cell, and are routed again.
set antenna_violations [check_antennas -report_file $results/reports/route.antenna.rpt]
if {$antenna_violations > 0} {
    repair_antennas -jumper_only
    detailed_route -output_drc $results/reports/route.drc.rpt -droute_end_iter $route_iterations -verbose 1
    check_antennas -report_file $results/reports/route.antenna.rpt
}

# RESULTS
write_db $results/route.odb
write_def $results/route.def

# REPORTS
# Extraction comes after the database is written, because it drops the router's patches.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/route.spef
read_spef $results/route.spef
report_scenes route $results $timing_scenes
