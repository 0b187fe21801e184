set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/settings.tcl
source $flow_dir/tarn_ctr/settings.tcl
set results $::env(VIEW_DIR)
set corner $::env(CORNER)
set_thread_count $::env(THREADS)
file mkdir $results

# LIBRARIES
# One corner a session. With both loaded, the fast view takes the slow clock-to-output and hides hold
# at the top.
switch $corner {
    ss {set libs $slow_libs}
    ff {set libs $fast_libs}
    default {error "unknown corner $corner"}
}
foreach lib $libs {
    read_liberty $lib
}
read_db $::env(PORT_DB)

# CONSTRAINTS
# The view is written without the input driving cells, because the model would count the clock port's
# driver into every arc (about 25 ps) and so show hold at the top better than flat timing does.
set sdc_in [open $::env(SDC)]
set sdc_out [open $results/$partition_master.$corner.sdc w]
foreach line [split [read $sdc_in] \n] {
    if {![string match {set_driving_cell *} $line]} {
        puts $sdc_out $line
    }
}
close $sdc_in
close $sdc_out
read_sdc $results/$partition_master.$corner.sdc
source $platform_dir/setRC.tcl
estimate_parasitics -placement

# TIMING VIEW
write_timing_model -library_name ${partition_master}_$corner -cell_name $partition_master \
    $results/$partition_master.$corner.lib

# ABSTRACT
# Pins and supply straps on M5, and every layer up to M5 closed over the whole block.
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $results/$partition_master.lef
}
