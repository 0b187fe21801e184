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
read_db $results/route.odb
set ::clock_tree_built 1
read_functional_mode
read_shift_mode
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
set_dont_use $barred_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_routing_layer-$max_routing_layer
set_opt_config -keep_port_buffers 1

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SHIFT-MODE HOLD INTO THE PARTITIONS
# The partitions' views are functional, so the top never sees a partition's scan_clk tree in shift mode.
# Inside the partition the registers take scan_clk later than the top's registers, against which the
# tester's inputs are timed, and the lane reset synchronizers and the heads of the chains that start in a
# partition's core or transmit domain later still. Flat timing of this routed layout, in shift mode at both
# corners, names every partition pin through which a path misses hold by less than the margin, and the delay
# that its arrival must gain (eco_hold.tcl). Each such pin gets delay cells beside it until its arrival has
# grown by that much at FF and at SS. The list is read from the layout, so that it follows each new layout.
# The margin is small, since most of these pins carry functional paths at 1 ns as well (the egress data,
# the flow-control release and the chain inputs' 0.4 ns budget), and a delay cell costs about twice at SS
# what it gives at FF. Each step takes the smallest delay cell whose delay at FF, with a typical load,
# covers what is still missing: about 13, 20, 28 and 36 ps for the four sizes.
set eco_margin 4.0
set eco_steps {{28.0 HB4xp67_ASAP7_75t_R} {20.0 HB3xp67_ASAP7_75t_R} {13.0 HB2xp67_ASAP7_75t_R} {0.0 HB1xp67_ASAP7_75t_R}}
set eco_cells_per_input 6
set physical_cells {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* [$master getType]] || [string match DECAP* [$master getName]]} {
            lappend physical_cells [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_cells $results/eco.flat_in.v
# Both corners are read side by side, and a session that fails stops the stage.
set sessions {}
foreach corner {fast slow} {
    set list $results/reports/eco.hold.$corner.txt
    file delete $list
    set env_vars [list CORNER=$corner SDC=$::env(SHIFT_SDC) TOP_NETLIST=$results/eco.flat_in.v TOP_SPEF=$results/route.spef \
        PORT_DIR=$::env(PORT_DIR) MARGIN=$eco_margin LIST=$list]
    set command [list env {*}$env_vars sta -no_init -exit -threads [expr {max(1, $::env(THREADS) / 2)}] \
        $flow_dir/tarn_ctr/eco_hold.tcl >& $results/logs/eco.hold.$corner.log]
    lappend sessions $corner $list [open |$command w]
}
set eco_needs [dict create]
foreach {corner list channel} $sessions {
    if {[catch {close $channel}]} {
        error "flat shift-mode hold at $corner failed: see $results/logs/eco.hold.$corner.log"
    }
    set lines [split [string trim [read [set file [open $list]]]] \n]
    close $file
    foreach line [lrange $lines 1 end] {
        lassign $line pin extra
        dict set eco_needs $pin $corner $extra
    }
}

# Earliest arrival in ps at a pin, over both edges, in one scene.
proc early_arrival {pin scene} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    set values [lmap {match value} [regexp -all -inline {\) [rf] (-?[0-9.]+):} $text] {set value}]
    if {![llength $values]} {
        error "no arrival at [get_full_name $pin] in $scene"
    }
    return [tcl::mathfunc::min {*}$values]
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc iterm_center {iterm} {
    set box [$iterm getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# The cells that stand before the ECO keep their places.
set standing {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        lappend standing $inst
    }
}

estimate_parasitics -placement
set eco_plans {}
foreach pin_path [lsort -dictionary [dict keys $eco_needs]] {
    lassign [split $pin_path /] inst_name term_name
    set inst [$block findInst $inst_name]
    set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $term_name]}]
    if {$iterm eq "NULL" || [[$inst getMaster] getName] ne $partition_master} {
        error "no partition pin $pin_path"
    }
    set needs [dict get $eco_needs $pin_path]
    set pin [get_pins [pin_name $iterm]]
    lappend eco_plans [list $iterm [expr {[dict exists $needs fast] ? [dict get $needs fast] : 0.0}] \
        [expr {[dict exists $needs slow] ? [dict get $needs slow] : 0.0}] \
        [early_arrival $pin shift_fast] [early_arrival $pin shift_slow]]
}

global_route -start_incremental
unset_dont_use $hold_cells
set eco_nets {}
set eco_report {}
foreach plan $eco_plans {
    lassign $plan iterm fast_extra slow_extra fast_before slow_before
    set pin [get_pins [pin_name $iterm]]
    set label [string map {[ _ ] {} / _} [pin_name $iterm]]
    lappend eco_nets [$iterm getNet]
    set cells 0
    while {1} {
        # What is still missing, in ps at FF; a delay cell gives about half as much at FF as at SS.
        set missing [expr {max($fast_before + $fast_extra - [early_arrival $pin shift_fast],
            ($slow_before + $slow_extra - [early_arrival $pin shift_slow]) / 2.0)}]
        if {$missing <= 0} {
            break
        }
        if {$cells == $eco_cells_per_input} {
            error "[pin_name $iterm]: $eco_cells_per_input delay cells did not add $fast_extra ps at FF and $slow_extra ps at SS"
        }
        foreach step $eco_steps {
            lassign $step above eco_cell
            if {$missing > $above} {
                break
            }
        }
        insert_buffer -buffer_cell $eco_cell -load_pins $pin -location [iterm_center $iterm] \
            -buffer_name eco_hold_${label}_$cells -net_name eco_hold_${label}_$cells
        lappend eco_nets [$iterm getNet]
        incr cells
        estimate_parasitics -placement
    }
    lappend eco_report [list [pin_name $iterm] $cells $fast_extra $fast_before $slow_extra $slow_before]
}
set_dont_use $hold_cells
source $flow_dir/tarn_ctr/eco_rails.tcl

# Only the new cells and the clock buffers moved off the rail stubs are legalized.
set standing [lmap inst $standing {expr {$inst in $rail_moves ? [continue] : $inst}}]
foreach inst $standing {
    $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $standing {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# The buffer insertion has taken the wires off the nets that it changed, and any left are taken off here.
foreach net [lsort -unique $eco_nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -congestion_report_file $results/reports/eco.congestion.rpt

# DETAILED ROUTE
detailed_route -output_drc $results/reports/eco.drc.rpt -droute_end_iter $route_iterations -verbose 1

# The clock buffers moved off the rail stubs shift some clock arrivals by a few ps, which took one
# scan-in hold end at FF from +5.3 to +0.6 ps. Ends under the hold margin are repaired on extracted
# wires as after routing, each round undone if it loses.
unset_dont_use $hold_cells
repair_routed_timing -setup_margin $routed_setup_margin -hold_margin $hold_margin -hold_args -hold_missed_only \
    -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules] \
    -route_args [list -output_drc $results/reports/eco.drc.rpt -droute_end_iter $route_iterations]
set_dont_use $hold_cells

# RESULTS
write_db $results/eco.odb
write_def $results/eco.def

# REPORTS
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/eco.spef
read_spef $results/eco.spef
set channel [open $results/reports/eco.inputs.txt w]
puts $channel [format "%-26s %5s %8s %10s %10s %8s %10s %10s %10s" partition_pin cells ff_need ff_before ff_after \
    ss_need ss_before ss_after func_setup]
set eco_failed 0
foreach entry $eco_report {
    lassign $entry pin_path cells fast_extra fast_before slow_extra slow_before
    set pin [get_pins $pin_path]
    with_output_to_variable text [list report_checks -to $pin -path_delay max -format end -digits 1]
    if {![regexp {(-?[0-9.]+) \((MET|VIOLATED)\)} $text -> setup]} {
        error "no setup check at $pin_path"
    }
    puts $channel [format "%-26s %5d %8.1f %10.1f %10.1f %8.1f %10.1f %10.1f %10.1f" $pin_path $cells $fast_extra $fast_before \
        [early_arrival $pin shift_fast] $slow_extra $slow_before [early_arrival $pin shift_slow] $setup]
    if {$setup < 0} {
        set eco_failed 1
    }
}
close $channel
puts [read [set channel [open $results/reports/eco.inputs.txt]]][close $channel]
report_scenes eco $results $timing_scenes
report_core_levels eco $results
if {$eco_failed} {
    error "a padded input misses setup"
}
