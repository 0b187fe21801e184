set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/settings.tcl
source $flow_dir/tarn_port/settings.tcl
source $flow_dir/tarn_port/modes.tcl
source $flow_dir/tarn_port/reports.tcl
set results $::env(RESULTS_DIR)
set_thread_count $::env(THREADS)

# DESIGN
# The trees are built in functional mode alone, in which scan_clk is no clock.
read_corner_libraries
read_db $results/place.odb
read_functional_mode
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $barred_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# CLOCK TREES
clock_tree_synthesis -max_skew $clock_max_skew -buf_list $clock_buffers
set_propagated_clock [all_clocks]

# CONSTRAINTS BEHIND THE TREE
# The core-side port budgets count from the mean register arrival, which the SDC reads off the built tree.
# Shift mode joins here, on the same trees.
set ::clock_tree_built 1
read_shift_mode
read_functional_mode
estimate_parasitics -placement
report_scenes cts.built $results $timing_scenes

# REPAIR
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_scenes cts $results $timing_scenes

# RESULTS
write_db $results/cts.odb
write_def $results/cts.def
