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
# Each rail's pads sit on a square 50 um grid, in rows 25 um apart whose rails alternate, VDD in the
# lowest. Along its rows a rail's pads lie 50 um apart, and the other rail's rows are offset from them
# by about half that, so that every point of the die lies within about 35 um of a pad of each rail.
# The first rail's rows start as far west as the die allows and the second rail's end as far east, so
# that both reach the die's west and east ends with as many pads as fit in a row. Each pad is centred
# on a strap of its rail, and so covers three of them.
# The rail sets how far a point may lie from its nearest pad. In the earlier array, a 25 um
# checkerboard whose rails alternated along both its rows and columns, each rail's pads lay 35 um
# apart on one diagonal but 71 um apart on the other, and points up to 40 um from a pad read the most
# drop, at the memory row's ends.
set bump_pitch 50.0
set pad_size 16.0
set half_pitch [expr {$bump_pitch / 2.0}]
set half_pad [expr {$pad_size / 2.0}]
set die_x0 [expr {[$die xMin] / double($dbu)}]
set die_y0 [expr {[$die yMin] / double($dbu)}]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]
set rows [expr {int(($die_y1 - $die_y0 - $pad_size) / $half_pitch) + 1}]
set array_y0 [expr {($die_y0 + $die_y1 - ($rows - 1) * $half_pitch) / 2.0}]

proc row_rail {row} {
    return [expr {$row % 2 == 0 ? "VDD" : "VSS"}]
}

# Centre lines of a rail's straps, west to east.
proc strap_centres {net_name} {
    set centres {}
    foreach strap $::straps($net_name) {
        lassign $strap sx0 sy0 sx1 sy1
        lappend centres [format %.3f [expr {($sx0 + $sx1) / 2.0}]]
    }
    return [lsort -real -unique $centres]
}

# Pad centres along a row of the rail: from the westmost strap whose pad fits inside the die eastward,
# or from the eastmost westward.
proc row_columns {net_name from_west} {
    set fitting {}
    foreach x [strap_centres $net_name] {
        if {$x - $::half_pad >= $::die_x0 && $x + $::half_pad <= $::die_x1} {
            lappend fitting $x
        }
    }
    if {![llength $fitting]} {
        error "no $net_name strap on which a pad fits"
    }
    set columns {}
    if {$from_west} {
        for {set x [lindex $fitting 0]} {$x + $::half_pad <= $::die_x1} {set x [expr {$x + $::bump_pitch}]} {
            lappend columns $x
        }
    } else {
        for {set x [lindex $fitting end]} {$x - $::half_pad >= $::die_x0} {set x [expr {$x - $::bump_pitch}]} {
            set columns [linsert $columns 0 $x]
        }
    }
    return $columns
}

set columns(VDD) [row_columns VDD 1]
set columns(VSS) [row_columns VSS 0]

# FEED POINTS
# A single point per bump overstates the drop, because M9 is thin and the pad spreads the current
# over every strap beneath it. Each bump is therefore a set of points, along the centre line of every
# strap of its rail that lies wholly under the pad.
set point_offsets {-6.0 -2.0 2.0 6.0}
set points(VDD) {}
set points(VSS) {}
set dropped {}
for {set row 0} {$row < $rows} {incr row} {
    set net_name [row_rail $row]
    foreach x $columns($net_name) {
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
puts "# bumps, each rail's on a square [format %.0f $bump_pitch] um grid in rows [format %.0f $half_pitch] um apart whose rails alternate, each a"
puts "# [format %.0f $pad_size] um pad fed at four points on every strap under it."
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
