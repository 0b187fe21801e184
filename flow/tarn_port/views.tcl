set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/settings.tcl
source $flow_dir/tarn_port/settings.tcl
set results $::env(RESULTS_DIR)
set views $results/views
set corner $::env(CORNER)
set_thread_count $::env(THREADS)
file mkdir $views

# LIBRARIES
# One corner a session. With several loaded, every view would take the slow clock-to-output and hide
# hold at the top.
switch $corner {
    slow {set libs $slow_libs}
    fast {set libs $fast_libs}
    typical {set libs $typical_libs}
    default {error "unknown corner $corner"}
}
foreach lib $libs {
    read_liberty $lib
}
read_db $results/final.odb

# CONSTRAINTS
# The view is written without the input driving cells, because the model would count the clock port's
# driver into every arc (about 25 ps) and so show hold at the top better than flat timing does.
set sdc_in [open $::env(SDC)]
set sdc_out [open $views/$design.$corner.sdc w]
foreach line [split [read $sdc_in] \n] {
    if {![string match {set_driving_cell *} $line]} {
        puts $sdc_out $line
    }
}
close $sdc_in
close $sdc_out
set ::clock_tree_built 1
read_sdc $views/$design.$corner.sdc
read_spef $results/final.spef

# TIMING VIEW
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib

# ABSTRACT
# Pins, supply straps on M5, and every layer up to M5 closed over the whole block.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
