set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/settings.tcl
source $flow_dir/tarn_ctr/settings.tcl
source $flow_dir/tarn_ctr/modes.tcl
source $flow_dir/tarn_ctr/clocks.tcl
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
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
set_dont_use $barred_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_routing_layer-$max_routing_layer
set_opt_config -keep_port_buffers 1

# MEMORY PIN EDGES
# M5 is closed over a strip along each register file's pin edge, so that the router reaches the pins on
# M4 from the channel. A via dropped from M5 onto one of these 24 nm pins spreads its M4 enclosure onto
# the memory's supply rails beside the pin, which left about 5,500 violations after detailed routing.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $memory_master} {
        continue
    }
    set box [$inst getBBox]
    set pin [[$inst findITerm wclk] getBBox]
    if {[$pin xMin] - [$box xMin] < [$box xMax] - [$pin xMax]} {
        set edge [expr {[$box xMin] / double($dbu)}]
        set strip [list [expr {$edge - $memory_keepout_outside}] [expr {$edge + $memory_keepout_inside}]]
    } else {
        set edge [expr {[$box xMax] / double($dbu)}]
        set strip [list [expr {$edge - $memory_keepout_inside}] [expr {$edge + $memory_keepout_outside}]]
    }
    create_obstruction -layer $memory_keepout_layer -region [list [lindex $strip 0] [expr {[$box yMin] / double($dbu)}] \
        [lindex $strip 1] [expr {[$box yMax] / double($dbu)}]]
}

# GLOBAL ROUTE
# The route must leave free tracks on every gcell edge, or the stage stops here.
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
global_route -congestion_iterations $route_congestion_iterations -verbose \
    -congestion_report_file $results/reports/route.congestion.rpt

# REPAIR ON GLOBAL ROUTES
# The clock tree stage left the hold ends padded to the margin. Here only ends that miss it are repaired,
# because padding every end that meets it narrowly took 9,278 more hold buffers and 9 ps of setup.
estimate_parasitics -global_routing
report_scenes route.global $results $timing_scenes
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -hold_missed_only
set_dont_use $hold_cells
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
detailed_placement
check_placement -verbose
global_route -end_incremental -allow_congestion -congestion_report_file $results/reports/route.congestion.rpt

# The incremental route of the repaired nets went round the crowded M6 gcells and took up to 50 ps of
# the repair back, so every net is routed again, in order of its slack. That route must end without
# overflow. The incremental one before it may leave a little, because the repair buffers crowd the
# buffer band under a partition (32 tracks over at u_port_2 in one run), and this route clears it.
global_route -congestion_iterations $route_congestion_iterations \
    -congestion_report_file $results/reports/route.congestion.rpt

# That route also moved a few hold ends back under the margin (15 ends, down to -13.2 ps, in shift mode
# at FF), so those are padded once more. No design repair follows: after this route it buffered long
# nets on the slowest paths and took setup from -12.6 to -275.8 ps.
estimate_parasitics -global_routing
global_route -start_incremental
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -hold_missed_only
set_dont_use $hold_cells
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $results/reports/route.congestion.rpt

estimate_parasitics -global_routing
report_scenes route.repaired $results $timing_scenes
report_core_levels route.repaired $results

# TIMING GATE
# Detailed routing starts only when setup and hold are nearly met in every scene on the global routes.
# What is left is repaired on the extracted wires after it.
foreach scene $timing_scenes {
    set setup [worst_slack -max -scene $scene]
    set hold [worst_slack -min -scene $scene]
    puts [format "gate: %-10s setup %8.1f ps, hold %8.1f ps" $scene $setup $hold]
    if {$setup < -$route_setup_gate || $hold < -$route_hold_gate} {
        error "timing on the global routes is too far from met in $scene for detailed routing"
    }
}

# DETAILED ROUTE
detailed_route -output_drc $results/reports/route.drc.rpt -droute_end_iter $route_iterations -verbose 1

# REPAIR ON EXTRACTED WIRES
# Each round repairs setup and hold on extracted parasitics, routes again and is undone if it loses. The
# setup margin keeps the hold repair from spending the setup slack that detailed routing left.
unset_dont_use $hold_cells
repair_routed_timing -setup_margin $routed_setup_margin -hold_margin $hold_margin -hold_args -hold_missed_only \
    -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules] \
    -route_args [list -output_drc $results/reports/route.drc.rpt -droute_end_iter $route_iterations]
set_dont_use $hold_cells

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
report_core_levels route $results
