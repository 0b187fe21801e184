set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/settings.tcl
source $flow_dir/tarn_ctr/settings.tcl

# LAYOUT
# Only the TOML lines go to the output, so the reader's messages are held back.
foreach id {94 97 127 128 129 130 131 132 133 134 227 394} {
    suppress_message ODB $id
}
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $memory_lef
read_lef $::env(VIEW_DIR)/$partition_master.lef
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# KEEP-OUTS
# The notch is a blockage on every layer, and no pad may reach into it.
set bump_layer M9
set keepouts {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq $bump_layer} {
        lappend keepouts [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
            [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
}

# STRAPS
set straps(VDD) {}
set straps(VSS) {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne $bump_layer} {
                continue
            }
            lappend straps($net_name) [list [expr {[$wire xMin] / double($dbu)}] [expr {[$wire yMin] / double($dbu)}] \
                [expr {[$wire xMax] / double($dbu)}] [expr {[$wire yMax] / double($dbu)}]]
        }
    }
    if {[llength $straps($net_name)] == 0} {
        error "$net_name has no straps on $bump_layer"
    }
}

# BUMP ARRAY
# The pads sit on a 25 um checkerboard, and the rails alternate along its rows and its columns. Each
# rail's bumps then lie 35 um apart on diagonals, at the same count per area as whole rows of one rail
# would give, and both rails reach the die's west and east ends. With whole rows, the rail of the
# shorter rows had its nearest bumps more than 40 um in from each end. The array starts centred on the
# die and is then shifted east or west by up to half a strap pitch, to the place where the fewest
# straps of its own rail under any pad is largest. A strap counts there only if it lies half a micron
# inside the pad's edge.
set bump_pitch 50.0
set pad_size 16.0
set half_pitch [expr {$bump_pitch / 2.0}]
set half_pad [expr {$pad_size / 2.0}]
set die_x0 [expr {[$die xMin] / double($dbu)}]
set die_y0 [expr {[$die yMin] / double($dbu)}]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]
set columns [expr {int(($die_x1 - $die_x0 - $pad_size) / $half_pitch) + 1}]
set rows [expr {int(($die_y1 - $die_y0 - $pad_size) / $half_pitch) + 1}]
set centred_x0 [expr {($die_x0 + $die_x1 - ($columns - 1) * $half_pitch) / 2.0}]
set array_y0 [expr {($die_y0 + $die_y1 - ($rows - 1) * $half_pitch) / 2.0}]

proc bump_rail {row column} {
    return [expr {($row + $column) % 4 == 0 ? "VDD" : "VSS"}]
}

proc straps_under {strap_list x margin} {
    set count 0
    foreach strap $strap_list {
        lassign $strap sx0 sy0 sx1 sy1
        if {$sx0 >= $x - $::half_pad + $margin && $sx1 <= $x + $::half_pad - $margin} {
            incr count
        }
    }
    return $count
}

set best_count -1
for {set step 0} {$step <= 200} {incr step} {
    set shift [expr {($step % 2 ? 1 : -1) * ($step + 1) / 2 * 0.05}]
    set x0 [expr {$centred_x0 + $shift}]
    if {$x0 - $half_pad < $die_x0 || $x0 + ($columns - 1) * $half_pitch + $half_pad > $die_x1} {
        continue
    }
    set fewest 1000
    for {set column 0} {$column < $columns} {incr column} {
        foreach net_name {VDD VSS} {
            set count [straps_under $straps($net_name) [expr {$x0 + $column * $half_pitch}] 0.5]
            set fewest [expr {min($fewest, $count)}]
        }
    }
    if {$fewest > $best_count} {
        set best_count $fewest
        set array_x0 $x0
    }
}

# FEED POINTS
# A single point per bump overstates the drop, because M9 is thin and the pad spreads the current
# over every strap beneath it. Each bump is therefore a set of points, along the centre line of every
# strap of its rail that lies wholly under the pad.
set point_offsets {-6.0 -2.0 2.0 6.0}
set points(VDD) {}
set points(VSS) {}
set dropped {}
for {set row 0} {$row < $rows} {incr row} {
    for {set column [expr {$row % 2}]} {$column < $columns} {incr column 2} {
        set net_name [bump_rail $row $column]
        set x [expr {$array_x0 + $column * $half_pitch}]
        set y [expr {$array_y0 + $row * $half_pitch}]
        set pad_x0 [expr {$x - $half_pad}]
        set pad_y0 [expr {$y - $half_pad}]
        set pad_x1 [expr {$x + $half_pad}]
        set pad_y1 [expr {$y + $half_pad}]

        set blocked 0
        foreach keepout $keepouts {
            lassign $keepout kx0 ky0 kx1 ky1
            if {$pad_x1 > $kx0 && $pad_x0 < $kx1 && $pad_y1 > $ky0 && $pad_y0 < $ky1} {
                set blocked 1
            }
        }
        if {$blocked} {
            lappend dropped [format "%s bump at (%.2f, %.2f)" $net_name $x $y]
            continue
        }

        set bump {}
        foreach strap [lsort -real -index 0 $straps($net_name)] {
            lassign $strap sx0 sy0 sx1 sy1
            if {$sx0 < $pad_x0 || $sx1 > $pad_x1} {
                continue
            }
            set strap_x [expr {($sx0 + $sx1) / 2.0}]
            foreach offset $point_offsets {
                set point_y [expr {$y + $offset}]
                if {$point_y > $sy0 && $point_y < $sy1} {
                    lappend bump [format {["%s", %.3f, %.3f]} $bump_layer $strap_x $point_y]
                }
            }
        }
        if {[llength $bump] == 0} {
            error [format "no %s strap under the pad at (%.2f, %.2f)" $net_name $x $y]
        }
        lappend points($net_name) $bump
    }
}

# TOML
puts "# Generated by flow/tarn_ctr/bumps.tcl from the grid's $bump_layer straps. [llength $points(VDD)] VDD and [llength $points(VSS)] VSS"
puts "# bumps on a [format %.0f $half_pitch] um checkerboard, the rails alternating along its rows and columns, each a [format %.0f $pad_size] um"
puts "# pad fed at four points on every strap under it."
foreach bump $dropped {
    puts "# The $bump lies in the notch and is left out."
}
foreach net_name {VDD VSS} {
    puts "sources.$net_name = \["
    foreach bump $points($net_name) {
        puts "    [join $bump {, }],"
    }
    puts "\]"
}
