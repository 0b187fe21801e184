set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/settings.tcl
source $flow_dir/tarn_ctr/settings.tcl
source $flow_dir/tarn_ctr/modes.tcl
source $flow_dir/tarn_ctr/clocks.tcl
source $flow_dir/tarn_port/reports.tcl
set results $::env(RESULTS_DIR)
set_thread_count $::env(THREADS)

# DESIGN
# The trees are built in functional mode alone, in which scan_clk is no clock.
read_corner_libraries
read_db $results/place.odb
read_functional_mode
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $barred_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Every port keeps the buffer beside its pin through the repairs.
set_opt_config -keep_port_buffers 1

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc center {iterm} {
    set box [$iterm getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc flat_name {name} {
    return [string map {[ _ ] {}} $name]
}

# insert_buffer returns the new instance, which may be the timer's or the database's object.
proc instance_name {instance} {
    if {[catch {$instance getName} name]} {
        set name [get_full_name $instance]
    }
    return $name
}

# CLOCK INPUT BUFFERS
# The lane and scan clocks get theirs below each partition pin, the others beside the die's pin.
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $partition_master} {
        lappend partitions $inst
    }
}
foreach inst $partitions {
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![string match {rx_clk*} $pin] && $pin ni {tx_clk scan_clk}} {
            continue
        }
        set name [$inst getName]
        lassign [center $iterm] x
        if {$pin eq "scan_clk"} {
            set label scan_clk_$name
        } else {
            set label [flat_name [[$iterm getNet] getName]]
        }
        set buffer [insert_buffer -buffer_cell $clock_port_buffer -load_pins [get_pins $name/$pin] \
            -location [list $x $port_buffer_height] -buffer_name clock_input_$label -net_name clock_input_$label]
        set_dont_touch [get_cells [instance_name $buffer]]
    }
}

foreach port {core_clk hclk scan_clk} {
    set bterm [$block findBTerm $port]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {max(([$box xMin] + [$box xMax]) / 2.0 / $dbu, $port_buffer_height)}]
    set y [expr {max(([$box yMin] + [$box yMax]) / 2.0 / $dbu, $port_buffer_height)}]
    set buffer [insert_buffer -buffer_cell $clock_port_buffer -net [get_nets $port] -location [list $x $y] \
        -buffer_name clock_input_$port -net_name clock_input_$port]
    set_dont_touch [get_cells [instance_name $buffer]]
}

# CORE CLOCK ROOT
# The root mux moves to the channel between partitions 3 and 4, right above the partitions, where the
# trunk rises from the core_clk pin and branches east and west along the strip.
set input_buffer [[lindex [[$block findNet core_clk] getITerms] 0] getInst]
foreach iterm [$input_buffer getITerms] {
    if {[$iterm isOutputSignal]} {
        set root_net [$iterm getNet]
    }
}
set partition_top 0
foreach inst $partitions {
    set partition_top [expr {max($partition_top, [[$inst getBBox] yMax])}]
}
foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal]} {
        set root_mux [$iterm getInst]
    }
}
set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set root_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - [[$root_mux getMaster] getWidth] / 2}]
set root_y [expr {$partition_top + round(($halo_y + $row_height) * $dbu)}]
$root_mux setLocation $root_x $root_y
puts [format "root: %s at %.3f, %.3f um" [$root_mux getName] [expr {$root_x / double($dbu)}] [expr {$root_y / double($dbu)}]]

# MEMORY CLOCK PINS
# They come off the tree before it is built, because the tree builder would put the memories on a tree
# of their own, well ahead of their registers, and are hung on the register tree once it stands.
set memories {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $memory_master} {
        lappend memories $inst
        foreach pin {rclk wclk} {
            [$inst findITerm $pin] disconnect
        }
    }
}

# CLOCK TREES
clock_tree_synthesis -max_skew $clock_max_skew -buf_list $clock_buffers -apply_ndr $clock_ndr \
    -sink_clustering_size $clock_leaf_size
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# MEMORY CLOCKS
# Each memory gets a buffer beside its clock pins, fed from the tree net whose arrival best meets the
# mean of the flip-flops around the memory less the lead and the buffer's delay. Arrivals are the late
# ones at the slow corner. The result is measured, and a memory that is more than the tolerance off its
# lead moves to another net, for at most a few rounds.
proc late_arrival {pin} {
    set arrival [core_arrival $pin slow]
    if {![llength $arrival]} {
        return ""
    }
    return [lindex $arrival 1]
}

proc distance {a b} {
    return [expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}]
}

# Nets of the register tree below the root mux, through its buffers but not behind a clock gate, with
# the place and late arrival of each driver.
set tree_nets {}
set pending [list [[$root_mux findITerm Y] getNet]]
while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            lappend tree_nets [list $net [center $iterm] [late_arrival [get_pins $driver]]]
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [[$inst getMaster] getName] ni $clock_buffers} {
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend pending [$output getNet]
            }
        }
    }
}
puts "memory clocks: [llength $tree_nets] nets in the register tree"

set register_pins {}
foreach pin [all_registers -clock core_clk -clock_pins] {
    set inst [$block findInst [get_full_name [$pin instance]]]
    if {![[$inst getMaster] isBlock]} {
        lappend register_pins [list $pin [center [$inst findITerm [lindex [split [get_full_name $pin] /] end]]]]
    }
}

# Per memory: name, middle of its clock pins, flip-flop count and mean, candidate nets as {net arrival}.
set memory_plans {}
foreach inst $memories {
    set name [$inst getName]
    set read_pin [center [$inst findITerm rclk]]
    set write_pin [center [$inst findITerm wclk]]
    set middle [list [expr {([lindex $read_pin 0] + [lindex $write_pin 0]) / 2}] \
        [expr {([lindex $read_pin 1] + [lindex $write_pin 1]) / 2}]]

    set arrivals {}
    foreach entry $register_pins {
        lassign $entry pin place
        if {[distance $place $middle] <= $memory_register_radius} {
            set arrival [late_arrival $pin]
            if {$arrival ne ""} {
                lappend arrivals $arrival
            }
        }
    }
    if {![llength $arrivals]} {
        error "no flip-flop within $memory_register_radius um of $name's clock pins"
    }
    set register_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

    set candidates {}
    foreach entry $tree_nets {
        lassign $entry net place arrival
        if {$arrival ne "" && [distance $place $middle] <= $memory_tree_reach} {
            lappend candidates [list $net $arrival]
        }
    }
    if {![llength $candidates]} {
        error "no tree net within $memory_tree_reach um of $name's clock pins"
    }

    # The buffer stands in the channel that the memory's pin edge faces.
    set box [$inst getBBox]
    set facing_west [expr {[lindex $middle 0] * $dbu < ([$box xMin] + [$box xMax]) / 2}]
    set x [expr {[lindex $middle 0] + ($facing_west ? -2.0 : 1.0)}]
    set target [expr {$register_mean - $memory_clock_lead - $memory_clock_buffer_delay}]
    set net [lindex [lindex [lsort -real -index 1 [lmap candidate $candidates {
        list [lindex $candidate 0] [expr {abs([lindex $candidate 1] - $target)}]}]] 0] 0]
    foreach pin {rclk wclk} {
        [$inst findITerm $pin] connect $net
    }
    set buffer [insert_buffer -buffer_cell $memory_clock_buffer -load_pins [get_pins [list $name/rclk $name/wclk]] \
        -location [list $x [lindex $middle 1]] -buffer_name memory_clock_[flat_name $name] \
        -net_name memory_clock_[flat_name $name]]
    set buffer [$block findInst [instance_name $buffer]]
    lappend memory_plans [list $name $buffer [llength $arrivals] $register_mean $candidates]
}

proc buffer_input {buffer} {
    foreach iterm [$buffer getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
}

for {set round 0} {$round < $memory_clock_rounds} {incr round} {
    estimate_parasitics -placement
    set moved 0
    foreach plan $memory_plans {
        lassign $plan name buffer count register_mean candidates
        set miss [expr {[late_arrival [get_pins $name/rclk]] - ($register_mean - $memory_clock_lead)}]
        if {abs($miss) <= $memory_clock_tolerance} {
            continue
        }
        set input [buffer_input $buffer]
        set source [[$input getNet] getName]
        set source_arrival [late_arrival [get_pins [$buffer getName]/[[$input getMTerm] getName]]]
        set want [expr {$source_arrival - $miss}]
        set best [lindex [lsort -real -index 1 [lmap candidate $candidates {
            list [lindex $candidate 0] [expr {abs([lindex $candidate 1] - $want)}]}]] 0 0]
        if {[$best getName] ne $source} {
            $input disconnect
            $input connect $best
            incr moved
        }
    }
    puts "memory clocks: round $round moved $moved buffers"
    if {!$moved} {
        break
    }
}

foreach plan $memory_plans {
    set_dont_touch [get_cells [[lindex $plan 1] getName]]
}

estimate_parasitics -placement
file mkdir $results/reports
set channel [open $results/reports/cts.memory_clocks.txt w]
puts $channel [format "%-28s %6s %10s %10s %8s  %s" memory flops flops_ps memory_ps lead_ps tree_net]
foreach plan $memory_plans {
    lassign $plan name buffer count register_mean
    set arrival [late_arrival [get_pins $name/rclk]]
    puts $channel [format "%-28s %6d %10.1f %10.1f %8.1f  %s" $name $count $register_mean $arrival \
        [expr {$register_mean - $arrival}] [[[buffer_input $buffer] getNet] getName]]
}
close $channel
puts [read [set channel [open $results/reports/cts.memory_clocks.txt]]][close $channel]

# SCAN CLOCK TREE
# In shift mode scan_clk drives both root muxes and the partitions' scan_clk pins. Its tree is built in
# that mode from the input buffer, above the standing trees, so that the short bus tree's branch is
# delayed to meet the core tree and the register file's crossings hold in shift mode too. The cells of
# the functional trees are held meanwhile, because the tree builder otherwise resized them and spread
# the core registers' arrivals from 21 to 56 ps. The mode's port budgets are read without the tree
# first and again behind it.
set scan_root ""
foreach iterm [[[lindex [[$block findNet scan_clk] getITerms] 0] getInst] getITerms] {
    if {[$iterm isOutputSignal]} {
        set scan_root [[$iterm getNet] getName]
    }
}
set tree_cells {}
foreach inst [$block getInsts] {
    if {[string match clkbuf_* [$inst getName]]} {
        lappend tree_cells [$inst getName]
    }
}
set_dont_touch [get_cells $tree_cells]
read_shift_mode
set_mode shift
clock_tree_synthesis -clk_nets [list $scan_root] -buf_list $clock_buffers -apply_ndr $clock_ndr
set_mode func
unset_dont_touch [get_cells $tree_cells]

# CONSTRAINTS BEHIND THE TREE
# The core-side port budgets count from the mean register arrival, which the SDCs read off the built
# trees.
set ::clock_tree_built 1
read_shift_mode
read_functional_mode

estimate_parasitics -placement
report_scenes cts.built $results $timing_scenes
report_core_levels cts.built $results

# REPAIR
# The hold repair may also size buffers on constant nets down to hold cells. Two in scan_en's tree drove
# seven loads at 464 ps of slew, so slew and load are repaired again after it.
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_scenes cts $results $timing_scenes
report_core_levels cts $results

# RESULTS
write_db $results/cts.odb
write_def $results/cts.def
