set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/settings.tcl
source $flow_dir/tarn_ctr/settings.tcl
set results $::env(RESULTS_DIR)
set views $::env(HANDOFF_DIR)
set corner $::env(CORNER)
set_thread_count $::env(THREADS)
file mkdir $views

# LIBRARIES
# One corner a session, with the register files' typical view and the partition's view of the same corner.
# With several corners loaded, every view would take the slow clock-to-output and hide hold above.
switch $corner {
    slow {set libs $slow_libs}
    fast {set libs $fast_libs}
    typical {set libs $typical_libs}
    default {error "unknown corner $corner"}
}
foreach lib [concat $libs [list $memory_lib $::env(PORT_VIEW_DIR)/${partition_master}_$corner.lib]] {
    read_liberty $lib
}
read_db $results/final.odb

# CONSTRAINTS
# The view is written without the input driving cells, because the model would count the clock port's
# driver into every arc and so show hold above better than flat timing does.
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
# Pins on M4 and M5, the supply straps on M9, and every layer that the top uses closed over the die
# except the forwarding engine's notch. The abstract writer closes the whole rectangle on every occupied
# layer, notch included, so each of its die-sized obstructions is cut into the two rectangles of the L.
# The kit's LEF has no overlap layer, so the obstructions alone leave the notch free. The abstract is
# refused if no rectangle was cut or if any pin or obstruction still reaches into the notch.
# The pad layer is occupied only by the notch's own obstruction, and the chip's bumps must reach the M9
# supply pins through it, so its obstruction is left out.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef

    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set width [expr {[$die xMax] / double($dbu)}]
    set height [expr {[$die yMax] / double($dbu)}]
    set notch_x $width
    set notch_y $height
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        set notch_x [expr {min($notch_x, [$box xMin] / double($dbu))}]
        set notch_y [expr {min($notch_y, [$box yMin] / double($dbu))}]
    }

    set channel [open $views/$design.lef]
    set lines [split [read $channel] \n]
    close $channel
    set whole [format "RECT  0 0 %g %g ;" $width $height]
    set channel [open $views/$design.lef w]
    set in_obstructions 0
    set open_layer 0
    set cut 0
    foreach line $lines {
        if {[string trim $line] eq "OBS"} {
            set in_obstructions 1
        }
        if {$in_obstructions && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
            set open_layer [expr {$layer eq "Pad"}]
        }
        if {$in_obstructions && [string trim $line] eq "END"} {
            set open_layer 0
        }
        if {$open_layer} {
            continue
        }
        if {$in_obstructions && [string trim $line] eq $whole} {
            puts $channel [format "     RECT  0 0 %g %g ;" $width $notch_y]
            puts $channel [format "     RECT  0 %g %g %g ;" $notch_y $notch_x $height]
            incr cut
            continue
        }
        puts $channel $line
    }
    close $channel

    # NOTCH CHECK
    set channel [open $views/$design.lef]
    set inside 0
    foreach line [split [read $channel] \n] {
        if {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]
            && max($x0, $x1) > $notch_x + 1e-3 && max($y0, $y1) > $notch_y + 1e-3} {
            incr inside
        }
    }
    close $channel
    if {$cut == 0 || $inside > 0} {
        error "abstract: $cut die-sized obstructions cut, $inside rectangles inside the notch from $notch_x, $notch_y"
    }
    puts [format "abstract: %d layers cut around the notch from %.3f, %.3f to %.3f, %.3f, none inside it" \
        $cut $notch_x $notch_y $width $height]
}
