set flow_dir [file dirname [file normalize [info script]]]
set level $::env(LEVEL)
source $flow_dir/common/settings.tcl
source $flow_dir/$level/settings.tcl
source $flow_dir/common/pins.tcl

set failures 0
proc verdict {name ok text} {
    puts [format "%-6s %-14s %s" [expr {$ok ? "pass" : "FAIL"}] $name $text]
    if {!$ok} {
        incr ::failures
    }
}

# DESIGN
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_w [expr {[$die dx] / double($dbu)}]
set die_h [expr {[$die dy] / double($dbu)}]

# OUTLINE
verdict outline [expr {abs($die_w - $die_width) < 0.001}] \
    [format "die %.3f x %.3f um, width %.3f um in the settings" $die_w $die_h $die_width]

# PLACEMENT AND KEEP-OUTS
# Every instance is placed inside the core, and none overlaps a placement blockage.
set unplaced 0
set outside 0
set in_blockage 0
set cell_area 0.0
set blockages [$block getBlockages]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {![$inst isPlaced]} {
        incr unplaced
        continue
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        incr outside
    }
    foreach blockage $blockages {
        set area [$blockage getBBox]
        if {[$box xMin] < [$area xMax] && [$box xMax] > [$area xMin] && [$box yMin] < [$area yMax] && [$box yMax] > [$area yMin]} {
            incr in_blockage
        }
    }
    set master [$inst getMaster]
    if {[$master getType] ni {CORE_SPACER CORE_ANTENNACELL}} {
        set cell_area [expr {$cell_area + [$box getDX] * [$box getDY] / double($dbu * $dbu)}]
    }
}
verdict placed [expr {$unplaced == 0}] "$unplaced of [llength [$block getInsts]] instances unplaced"
verdict keep-outs [expr {$outside == 0 && $in_blockage == 0}] \
    "$outside instances outside the core, $in_blockage overlaps with [llength $blockages] placement blockages"

# UTILIZATION
# Cells and taps over the core, fill left out.
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set utilization [expr {$cell_area / $core_area}]
verdict utilization [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] \
    [format "%.1f%% of %.1f um2, target %.0f%% +- %.0f" [expr {100 * $utilization}] $core_area \
        [expr {100 * $target_utilization}] [expr {100 * $utilization_tolerance}]]

# PIN SIDES
# Each port lies on its group's edge, within the group's span and one track of slack either side.
set pitch [expr {[[[ord::get_db_tech] findLayer $pin_layer_vertical] getPitchX] / double($dbu)}]
set misplaced {}
set grouped {}
foreach group $pin_groups {
    lassign $group edge start end names
    foreach bterm [expand_pin_names $block $names] {
        lappend grouped [$bterm getName]
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set centre_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set centre_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set along [expr {$edge in {south north} ? $centre_x : $centre_y}]
        set length [expr {$edge in {south north} ? $die_w : $die_h}]
        set found [pin_edge $bterm $die_w $die_h]
        if {$found ne $edge || $along < $start * $length - $pitch || $along > $end * $length + $pitch} {
            lappend misplaced "[$bterm getName] ($found, [format %.3f $along] um)"
        }
    }
}
set ungrouped {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [lsearch -exact $grouped [$bterm getName]] < 0} {
        lappend ungrouped [$bterm getName]
    }
}
verdict pin-sides [expr {![llength $misplaced] && ![llength $ungrouped]}] \
    "[llength $grouped] ports in [llength $pin_groups] groups, misplaced: [lrange $misplaced 0 4], in no group: [lrange $ungrouped 0 4]"

# ROUTING LAYERS
# The flow's highest layer is the one that the level's locked limits allow, and no pin or supply shape
# lies above it.
set limits [open [file join $flow_dir .. signoff $level.limits.toml]]
set allowed ""
regexp {top_layer\s*=\s*"([^"]+)"} [read $limits] -> allowed
close $limits
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $allowed] getRoutingLevel]
set high_shapes {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {[$layer getRoutingLevel] > $top_level} {
                lappend high_shapes "[$bterm getName] on [$layer getName]"
            }
        }
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
                lappend high_shapes "[$net getName] on [$layer getName]"
            }
        }
    }
}
verdict layers [expr {$max_routing_layer eq $allowed && ![llength $high_shapes]}] \
    "flow routes $min_routing_layer to $max_routing_layer, limits allow up to $allowed, shapes above: [lrange [lsort -unique $high_shapes] 0 4]"

# SUPPLY PINS
# The top lands its grid on the level's own supply pins, so both rails need pins on the highest supply
# layer that the limits allow (the routing layer where they name none).
set limits [open [file join $flow_dir .. signoff $level.limits.toml]]
set supply_layer $allowed
regexp {top_supply_layer\s*=\s*"([^"]+)"} [read $limits] -> supply_layer
close $limits
set supply_pins {}
foreach net {VDD VSS} {
    set count 0
    set bterm [$block findBTerm $net]
    if {$bterm ne "NULL"} {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] eq $supply_layer} {
                    incr count
                }
            }
        }
    }
    lappend supply_pins $net $count
}
verdict supply-pins [expr {[dict get $supply_pins VDD] > 0 && [dict get $supply_pins VSS] > 0}] \
    "pin shapes on $supply_layer: VDD [dict get $supply_pins VDD], VSS [dict get $supply_pins VSS]"

# SCAN CHAINS
# Each chain is followed from its scan_in port through scan inputs, lockup latches and the hold
# buffers on the way to its scan_out port. Every scan flip-flop must sit on exactly one chain, and
# no synchronizer stage on any.
proc scan_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isInputSignal] && ($pin eq "SI" || ([string match DLL* [[$inst getMaster] getName]] && $pin eq "D"))} {
            lappend loads $inst
        }
    }
    return $loads
}

# A buffer counts as a chain step only when its output leads on to a scan input.
proc leads_to_scan {net depth} {
    if {$net eq "NULL"} {
        return 0
    }
    if {[llength [scan_loads $net]] > 0 || [$net getName] eq $::scan_end_net} {
        return 1
    }
    if {$depth == 0} {
        return 0
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
                && [leads_to_scan [output_net $inst] [expr {$depth - 1}]]} {
            return 1
        }
    }
    return 0
}

proc scan_next {net} {
    set next [scan_loads $net]
    if {[llength $next] > 0} {
        return $next
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
                && [leads_to_scan [output_net $inst] 4]} {
            lappend next $inst
        }
    }
    return $next
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

set chain_count [llength $scan_chains]
set scan_flops {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        lappend scan_flops [$inst getName]
    }
}
set on_chain {}
set broken {}
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set start [$block findBTerm "scan_in\[$chain\]"]
    set end [$block findBTerm "scan_out\[$chain\]"]
    if {$start eq "NULL" || $end eq "NULL" || [$start getNet] eq "NULL" || [$end getNet] eq "NULL"} {
        lappend broken "chain $chain has no ports"
        continue
    }
    set end_net [[$end getNet] getName]
    set ::scan_end_net $end_net
    set net [$start getNet]
    set length 0
    set steps 0
    while {[$net getName] ne $end_net && $steps < 100000} {
        incr steps
        set next [scan_next $net]
        if {[llength $next] != 1} {
            lappend broken "chain $chain stops at net [$net getName] with [llength $next] scan loads"
            break
        }
        set inst [lindex $next 0]
        if {[string match SDF* [[$inst getMaster] getName]]} {
            incr length
            lappend on_chain [$inst getName]
        }
        if {[string match *meta_q* [$inst getName]] || [string match *sync_q* [$inst getName]]} {
            lappend broken "chain $chain passes synchronizer stage [$inst getName]"
        }
        set net [output_net $inst]
        if {$net eq "NULL"} {
            lappend broken "chain $chain ends at [$inst getName] with no output"
            break
        }
    }
    lappend lengths $length
}
set unchained [expr {[llength $scan_flops] - [llength [lsort -unique $on_chain]]}]
foreach problem $broken {
    puts "       $problem"
}
verdict chains [expr {![llength $broken] && $unchained == 0 && [llength $on_chain] == [llength [lsort -unique $on_chain]]}] \
    "[llength $lengths] of $chain_count chains traced, lengths $lengths, [llength $scan_flops] scan flip-flops, $unchained on no chain[expr {[llength $broken] ? ", [lindex $broken 0]" : ""}]"

if {$failures} {
    puts "floorplan check: $failures failed"
    exit 1
}
puts "floorplan check: all passed"
