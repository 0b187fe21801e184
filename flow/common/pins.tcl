# PORT LOOKUP
# Expands the names of a pin group into ports of the block, in order. A name ending in [*] stands for
# every bit of that bus, lowest bit first.
proc expand_pin_names {block names} {
    set found {}
    foreach name $names {
        if {[string match {*\[\*\]} $name]} {
            set bus [string range $name 0 end-3]
            set bits {}
            foreach bterm [$block getBTerms] {
                if {[regexp {^(.*)\[([0-9]+)\]$} [$bterm getName] -> base index] && $base eq $bus} {
                    lappend bits [list $index $bterm]
                }
            }
            if {![llength $bits]} {
                error "pin group names $name, but the block has no such bus"
            }
            foreach bit [lsort -integer -index 0 $bits] {
                lappend found [lindex $bit 1]
            }
        } else {
            set bterm [$block findBTerm $name]
            if {$bterm eq "NULL"} {
                error "pin group names $name, but the block has no such port"
            }
            lappend found $bterm
        }
    }
    return $found
}

# EDGE POSITIONS
# Centre of the pin at share s along an edge, snapped to the layer's track grid across the edge.
proc edge_pin_location {edge share die_width die_height pitch offset length} {
    switch $edge {
        south - north {
            set x [expr {$offset + round(($share * $die_width - $offset) / $pitch) * $pitch}]
            set y [expr {$edge eq "south" ? $length / 2.0 : $die_height - $length / 2.0}]
        }
        west - east {
            set y [expr {$offset + round(($share * $die_height - $offset) / $pitch) * $pitch}]
            set x [expr {$edge eq "west" ? $length / 2.0 : $die_width - $length / 2.0}]
        }
        default {
            error "unknown edge $edge"
        }
    }
    return [list $x $y]
}

# Edge on which a port's pin lies, or "inside" for one that is off every edge.
proc pin_edge {bterm die_width die_height} {
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set x_low [expr {[$box xMin] / double($dbu)}]
    set y_low [expr {[$box yMin] / double($dbu)}]
    set x_high [expr {[$box xMax] / double($dbu)}]
    set y_high [expr {[$box yMax] / double($dbu)}]
    if {$y_low <= 0.001} {
        return south
    } elseif {$y_high >= $die_height - 0.001} {
        return north
    } elseif {$x_low <= 0.001} {
        return west
    } elseif {$x_high >= $die_width - 0.001} {
        return east
    }
    return inside
}
