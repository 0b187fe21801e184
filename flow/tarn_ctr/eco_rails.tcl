# CLOCK BUFFERS ON THE RAIL STUBS BETWEEN MEMORIES
# Sourced by eco.tcl after the delay cells are placed and before legalisation.
#
# The rows between two neighbouring memories are short stubs whose M1 and M2 rails reach the grid
# only through the core M5 straps that cross the gap, one pair in a gap of 8 um. A clock-tree or
# memory-clock buffer switches every cycle and draws far more than the cells around it, and at the
# end of a stub its current crosses several um of thin rail: on the layout of commit 7915ecf one
# such stub between u_input_1's memories 0 and 1 dropped 18.6 mV on VSS at sign-off, against 6 mV on
# the stubs beside it. Each such buffer that stands more than rail_stub_reach from the straps of its
# gap is moved along its row to them, and legalisation then puts it on the nearest free site. Its
# nets are routed again with the delay cells' nets.
#
# Sets rail_moves (instances moved) and adds their nets to eco_nets.

set rail_stub_reach 1.5
set rail_cell_patterns {clkbuf_* memory_clock_*}

proc rail_gap_straps {block x0 x1 y0 y1} {
    set dbu [$block getDbUnitsPerMicron]
    set centers {}
    foreach net_name {VDD VSS} {
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} {
                    continue
                }
                set bx0 [expr {[$box xMin] / double($dbu)}]
                set bx1 [expr {[$box xMax] / double($dbu)}]
                if {$bx0 < $x0 || $bx1 > $x1} {
                    continue
                }
                # a core strap crosses the whole gap; the memories' own straps end at their edges
                if {[$box yMin] / double($dbu) > $y0 || [$box yMax] / double($dbu) < $y1} {
                    continue
                }
                lappend centers [expr {($bx0 + $bx1) / 2.0}]
            }
        }
    }
    return [lsort -real $centers]
}

set memories {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $memory_master} {
        set box [$inst getBBox]
        lappend memories [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] \
            [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
}
set memories [lsort -real -index 0 $memories]

set rail_gaps {}
foreach left [lrange $memories 0 end-1] right [lrange $memories 1 end] {
    lassign $left -> left_x1 left_y0 left_y1
    lassign $right right_x0 -> right_y0 right_y1
    if {$left_y0 != $right_y0 || $left_y1 != $right_y1 || $right_x0 <= $left_x1} {
        continue
    }
    set straps [rail_gap_straps $block $left_x1 $right_x0 $left_y0 $left_y1]
    if {![llength $straps]} {
        error "no core strap crosses the gap between the memories at $left_x1 and $right_x0 um"
    }
    lappend rail_gaps [list $left_x1 $right_x0 $left_y0 $left_y1 \
        [expr {([lindex $straps 0] + [lindex $straps end]) / 2.0}]]
}
if {[llength $rail_gaps] != [llength $memories] - 1} {
    error "[llength $rail_gaps] gaps between [llength $memories] memories in one row"
}

set rail_moves {}
set rail_report {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set match 0
    foreach pattern $rail_cell_patterns {
        if {[string match $pattern $name]} {
            set match 1
        }
    }
    if {!$match || [$inst getPlacementStatus] ne "PLACED"} {
        continue
    }
    set box [$inst getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    foreach gap $rail_gaps {
        lassign $gap gx0 gx1 gy0 gy1 strap_x
        if {$cx < $gx0 || $cx > $gx1 || $cy < $gy0 || $cy > $gy1} {
            continue
        }
        if {abs($cx - $strap_x) > $rail_stub_reach} {
            set width [expr {[$box xMax] - [$box xMin]}]
            $inst setLocation [expr {round($strap_x * $dbu - $width / 2.0)}] [$box yMin]
            lappend rail_moves $inst
            lappend rail_report [list $name $cx $strap_x $cy]
        }
    }
}

foreach inst $rail_moves {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend eco_nets $net
        }
    }
}
set rail_channel [open $results/reports/eco.rails.txt w]
puts $rail_channel [format "%-44s %8s %8s %8s" instance from_x strap_x row_y]
foreach entry $rail_report {
    puts $rail_channel [format "%-44s %8.3f %8.3f %8.3f" {*}$entry]
}
close $rail_channel
puts "rail stubs: [llength $rail_gaps] gaps between memories, [llength $rail_moves] clock buffers moved to their straps"
