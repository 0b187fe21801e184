set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/settings.tcl
source $flow_dir/tarn_ctr/settings.tcl
set results $::env(RESULTS_DIR)
set view_dir $::env(VIEW_DIR)
set_thread_count $::env(THREADS)

# DESIGN
foreach lib $slow_libs {
    read_liberty $lib
}
read_liberty $memory_lib
read_liberty $view_dir/$partition_master.ss.lib
read_db $results/pdn.odb

# SCAN FLIP-FLOPS
# The swap comes before the constraints are read, so that they name the scan flip-flops.
source $flow_dir/common/scan.tcl
set block [ord::get_db_block]
scan_swap $block

read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
set_dont_use $barred_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# PARTITION RESET REGISTERS
# The register that drives a partition's core_rst_n, and the single-load gates between it and the pin,
# start in the pin register band beside the pin and are held there through global placement. The
# partition's own check on that pin can take most of the cycle, and little else pulls them there.
proc single_driver {net} {
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    return $driver
}

# A net whose loads are all pins of one instance, with a driver of its own.
proc one_load {net} {
    if {$net eq "NULL" || [single_driver $net] eq "" || [llength [$net getBTerms]]} {
        return 0
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [[$iterm getInst] getName]
        }
    }
    return [expr {[llength [lsort -unique $loads]] == 1}]
}

# Walks back from a partition's reset pin over nets of one load to the register that drives it, and
# returns the cells on the way, the register last. The scan bypass and the inverter on the
# register's inverted output stand between them.
proc reset_chain {net {depth 4}} {
    if {![one_load $net]} {
        return {}
    }
    set inst [single_driver $net]
    if {[[$inst getMaster] isSequential]} {
        return [list $inst]
    }
    if {$depth == 0} {
        return {}
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set rest [reset_chain [$iterm getNet] [expr {$depth - 1}]]
        if {[llength $rest] > 0} {
            return [concat [list $inst] $rest]
        }
    }
    return {}
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set held {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partition_master} {
        continue
    }
    set pin [$inst findITerm core_rst_n]
    set chain [reset_chain [$pin getNet]]
    if {[llength $chain] == 0} {
        error "no single-load register path drives [$inst getName]/core_rst_n"
    }
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {[[$inst getBBox] yMax] + round($reset_register_offset * $dbu)}]
    foreach cell $chain {
        $cell setLocation $x $y
        $cell setPlacementStatus FIRM
        lappend held $cell
    }
}

# BUFFER BAND
# The band between the die's south edge and the partitions carries the PHY and scan wires straight up
# to the partition pins, with their port buffers beside the pins. The top's own logic is mostly kept out of it
# through global placement, because descriptor registers and their gates placed there left no room for
# the port, hold and ECO delay cells, which then went up to 30 um away, and crowded the band's
# horizontal tracks until global routing overflowed under a partition. The blockage is partial, at most
# 20 % of the band's area: a full one packed that logic above the band, and the tree stage then built the
# whole core tree about 40 ps later (mean register arrival 595.6 ps against 540.0 at SS), over the
# specification's 600 ps insertion limit on a few registers. The blockage is taken away before the port
# buffers are placed.
set band_density 20
set band_top 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $partition_master} {
        set band_top [expr {max($band_top, [[$inst getBBox] yMin])}]
    }
}
set die [$block getDieArea]
set band_blockage [create_blockage -max_density $band_density -region [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
    [expr {[$die xMax] / double($dbu)}] [expr {$band_top / double($dbu)}]]]

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density
foreach cell $held {
    $cell setPlacementStatus PLACED
}

# SCAN CHAINS
# The chains follow the first placement. The placer then takes in the chain wires, lockup latches and
# scan_en buffers from where they stand.
scan_stitch $block $scan_chains $results $scan_first_port 1
global_connect
global_placement -timing_driven -incremental -density $place_density
odb::dbBlockage_destroy $band_blockage

# REPAIR
# Every port gets a buffer beside its pin, as sign-off asks, before slew and load are repaired, and the
# repairs keep it. The setup repair had taken the buffers of two inputs away (fe_rsp_valid[7],
# cs_up_peer_up[7]).
estimate_parasitics -placement
buffer_ports -buffer_cell $repair_buffer
set_opt_config -keep_port_buffers 1
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

# The slew repair strings small buffers along the nets that cross the strip, which cost one run about
# 145 ps on the worst path. A setup repair on the placement takes that back before the clock tree.
repair_timing -setup

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
source $flow_dir/common/reports.tcl
report_stage place $results

# Own cells without taps, and their SLVT share.
set own_cells 0
set slvt_cells 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP}} {
        continue
    }
    incr own_cells
    if {[string match *_SL [$master getName]]} {
        incr slvt_cells
    }
}
puts [format "cells: %d placed own cells, %.1f%% of them SLVT" $own_cells [expr {100.0 * $slvt_cells / $own_cells}]]

# RESULTS
write_db $results/place.odb
write_def $results/place.def

# CONGESTION
# A quick global route, kept out of the database, shows whether the strip can carry its wires. Each cut is
# a vertical line across the strip, from the partitions' top to the die's or the notch's edge. On every
# horizontal layer it counts the nets whose guides cross the line against the layer's tracks there,
# less those that a memory closes.
# The unbuffered clock nets are left out.
global_route -allow_congestion -congestion_iterations 30 -skip_large_fanout_nets $route_fanout_limit -verbose \
    -guide_file $results/reports/place.guides -congestion_report_file $results/reports/place.congestion.rpt

proc cut_usage {block guide_file x y_low y_high} {
    set dbu [$block getDbUnitsPerMicron]
    set cut_x [expr {round($x * $dbu)}]
    set low [expr {round($y_low * $dbu)}]
    set high [expr {round($y_high * $dbu)}]
    set crossing [dict create]
    set channel [open $guide_file]
    set net ""
    while {[gets $channel line] >= 0} {
        if {[llength $line] == 1 && $line ni {( )}} {
            set net $line
        } elseif {[llength $line] == 5} {
            lassign $line x1 y1 x2 y2 layer
            if {$x1 < $cut_x && $x2 > $cut_x && $y2 > $low && $y1 < $high} {
                dict set crossing $layer $net 1
            }
        }
    }
    close $channel

    set blocks {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend blocks $inst
        }
    }
    set report {}
    set tech [ord::get_db_tech]
    set lowest [[$tech findLayer $::min_routing_layer] getRoutingLevel]
    set highest [[$tech findLayer $::max_routing_layer] getRoutingLevel]
    foreach layer [$tech getLayers] {
        if {[$layer getType] ne "ROUTING" || [$layer getDirection] ne "HORIZONTAL"
            || [$layer getRoutingLevel] < $lowest || [$layer getRoutingLevel] > $highest} {
            continue
        }
        set grid [$block findTrackGrid $layer]
        if {$grid eq "NULL"} {
            continue
        }
        set tracks 0
        foreach y [$grid getGridY] {
            if {$y < $low || $y > $high} {
                continue
            }
            set free 1
            foreach inst $blocks {
                set box [$inst getBBox]
                if {[$box xMin] < $cut_x && [$box xMax] > $cut_x && [$box yMin] <= $y && [$box yMax] >= $y} {
                    foreach obstruction [[$inst getMaster] getObstructions] {
                        if {[$obstruction getTechLayer] eq $layer} {
                            set free 0
                        }
                    }
                }
            }
            incr tracks $free
        }
        set name [$layer getName]
        set wires [expr {[dict exists $crossing $name] ? [dict size [dict get $crossing $name]] : 0}]
        lappend report [list $name $wires $tracks]
    }
    return $report
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set strip_low 0.0
set notch_x [expr {[[$block getDieArea] xMax] / double($dbu)}]
set notch_y [expr {[[$block getDieArea] yMax] / double($dbu)}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $partition_master} {
        set strip_low [expr {max($strip_low, [[$inst getBBox] yMax] / double($dbu))}]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set notch_x [expr {min($notch_x, [$box xMin] / double($dbu))}]
    set notch_y [expr {min($notch_y, [$box yMin] / double($dbu))}]
}
set die_top [expr {[[$block getDieArea] yMax] / double($dbu)}]
set middle [expr {[[$block getDieArea] xMax] / 2.0 / $dbu}]
set cuts [list [list middle $middle $die_top] [list notch [expr {$notch_x - 0.5}] $notch_y]]

set summary [open $results/reports/place.cuts.txt w]
puts $summary [format "%-8s %8s %-6s %7s %7s %7s" cut x_um layer wires tracks use_pct]
foreach cut $cuts {
    lassign $cut name x y_high
    set wires_all 0
    set tracks_all 0
    foreach entry [cut_usage $block $results/reports/place.guides $x $strip_low $y_high] {
        lassign $entry layer wires tracks
        puts $summary [format "%-8s %8.2f %-6s %7d %7d %7.1f" $name $x $layer $wires $tracks \
            [expr {$tracks ? 100.0 * $wires / $tracks : 0}]]
        incr wires_all $wires
        incr tracks_all $tracks
    }
    puts $summary [format "%-8s %8.2f %-6s %7d %7d %7.1f" $name $x all $wires_all $tracks_all \
        [expr {100.0 * $wires_all / $tracks_all}]]
}
close $summary
puts [read [set channel [open $results/reports/place.cuts.txt]]][close $channel]
