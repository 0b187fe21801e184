# CORE CLOCK ACROSS BOTH LEVELS
# The partitions' flip-flops are reached through their views: the arrival at a partition's core_clk pin
# plus the view's least and greatest clock tree path at that pin's slew. The top's own flip-flops and the
# register files' clock pins are read directly. Times are in ps, the early arrival at the minimum and the
# late one at the maximum, so the spread holds the derates too.

# Rising-edge insertion tables of the partition's core_clk pin, {min {slews values} max {slews values}}.
proc view_insertion {lib_file} {
    set channel [open $lib_file]
    set templates {}
    set tables {}
    set template ""
    set in_pin 0
    set side ""
    set table ""
    while {[gets $channel line] >= 0} {
        if {[regexp {lu_table_template\((\w+)\)} $line -> template]} {
            continue
        }
        if {$template ne "" && [regexp {index_1\("([^"]*)"\)} $line -> index]} {
            dict set templates $template [split $index ,]
            set template ""
            continue
        }
        if {[regexp {^\s*pin\("?([^")]*)"?\)} $line -> pin]} {
            set in_pin [expr {$pin eq "core_clk"}]
            continue
        }
        if {!$in_pin} {
            continue
        }
        if {[regexp {timing_type : (min|max)_clock_tree_path} $line -> side]} {
            set table ""
        } elseif {[regexp {cell_rise\((\w+)\)} $line -> table]} {
        } elseif {[regexp {cell_fall} $line]} {
            set table ""
        } elseif {$side ne "" && $table ne "" && [regexp {values\("([^"]*)"\)} $line -> values]} {
            dict set tables $side [list [dict get $templates $table] [split $values ,]]
            set table ""
        }
    }
    close $channel
    if {[dict size $tables] != 2} {
        error "no clock tree path of core_clk in $lib_file"
    }
    return $tables
}

proc interpolate {table slew} {
    lassign $table slews values
    set last [expr {[llength $slews] - 1}]
    for {set i 0} {$i < $last - 1 && $slew > [lindex $slews [expr {$i + 1}]]} {incr i} {}
    set x0 [lindex $slews $i]
    set x1 [lindex $slews [expr {$i + 1}]]
    set y0 [lindex $values $i]
    set y1 [lindex $values [expr {$i + 1}]]
    return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

# Early and late rising arrival in ps of a clock at a pin in one scene.
proc clock_arrival {pin scene {clock core_clk}} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    if {![regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
        return {}
    }
    return [list $early $late]
}

proc core_arrival {pin scene} {
    return [clock_arrival $pin $scene core_clk]
}

# Mean of the early and late arrivals over a list of pins.
proc mean_arrival {pins scene clock} {
    set sum 0.0
    set count 0
    foreach pin $pins {
        set arrival [clock_arrival $pin $scene $clock]
        if {[llength $arrival]} {
            set sum [expr {$sum + [lindex $arrival 0] + [lindex $arrival 1]}]
            incr count 2
        }
    }
    if {!$count} {
        error "no arrival of $clock in scene $scene"
    }
    return [expr {$sum / $count}]
}

# The spread is the latest late arrival less the earliest early one, and the middle spread that of the
# sinks' midway arrivals, in which the derates cancel.
proc span_row {label scene arrivals} {
    if {![llength $arrivals]} {
        return [format "%-11s %-6s %6d %9s %9s %9s %9s %9s" $label $scene 0 - - - - -]
    }
    set early [lmap pair $arrivals {lindex $pair 0}]
    set late [lmap pair $arrivals {lindex $pair 1}]
    set middle [lmap pair $arrivals {expr {([lindex $pair 0] + [lindex $pair 1]) / 2.0}}]
    set minimum [tcl::mathfunc::min {*}$early]
    set maximum [tcl::mathfunc::max {*}$late]
    set mean [expr {[tcl::mathop::+ {*}$middle] / [llength $arrivals]}]
    return [format "%-11s %-6s %6d %9.1f %9.1f %9.1f %9.1f %9.1f" $label $scene [llength $arrivals] $minimum $mean $maximum \
        [expr {$maximum - $minimum}] [expr {[tcl::mathfunc::max {*}$middle] - [tcl::mathfunc::min {*}$middle]}]]
}

proc report_core_levels {stage results} {
    set block [ord::get_db_block]
    set registers {}
    set memories {}
    set partitions {}
    foreach pin [all_registers -clock core_clk -clock_pins] {
        set master [[[ord::get_db_block] findInst [get_full_name [$pin instance]]] getMaster]
        if {[$master getName] eq $::memory_master} {
            lappend memories $pin
        } elseif {![$master isBlock]} {
            lappend registers $pin
        }
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $::partition_master} {
            lappend partitions [get_pins [$inst getName]/core_clk]
        }
    }

    set file $results/reports/$stage.core_clk.txt
    set channel [open $file w]
    puts $channel [format "%-11s %-6s %6s %9s %9s %9s %9s %9s" group scene sinks min_ps mean_ps max_ps spread_ps middle_ps]
    foreach scene $::clock_scenes {
        set insertion [view_insertion $::env(PORT_VIEW_DIR)/${::partition_master}_$scene.lib]
        set register_arrivals {}
        foreach pin $registers {
            set arrival [core_arrival $pin $scene]
            if {[llength $arrival]} {
                lappend register_arrivals $arrival
            }
        }
        set memory_arrivals {}
        foreach pin $memories {
            set arrival [core_arrival $pin $scene]
            if {[llength $arrival]} {
                lappend memory_arrivals $arrival
            }
        }
        set pin_arrivals {}
        set flop_arrivals {}
        foreach pin $partitions {
            set arrival [core_arrival $pin $scene]
            if {![llength $arrival]} {
                continue
            }
            lappend pin_arrivals $arrival
            set slew [get_property $pin slew_max_rise]
            lassign $arrival early late
            lappend flop_arrivals [list [expr {$early + [interpolate [dict get $insertion min] $slew]}] \
                [expr {$late + [interpolate [dict get $insertion max] $slew]}]]
        }
        puts $channel [span_row registers $scene $register_arrivals]
        puts $channel [span_row memories $scene $memory_arrivals]
        puts $channel [span_row port_pins $scene $pin_arrivals]
        puts $channel [span_row port_flops $scene $flop_arrivals]
        puts $channel [span_row all_sinks $scene [concat $register_arrivals $memory_arrivals $flop_arrivals]]
    }
    close $channel
    puts [read [set channel [open $file]]][close $channel]
}
