# The ECO stage of the frozen RTL's layout, whose padding lists were fixed from that layout's flat timing.
# The flow no longer runs it: it runs as the top's eco stage at commit 8432428.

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
# The partitions' views are functional, so the top never sees a partition's lane reset synchronizers or
# the heads of its scan chains in shift mode. Inside the partition those flip-flops take scan_clk 150 to
# 240 ps after its pin, later than the top's registers, against which the tester's inputs are timed.
# Flat timing of the routed layout missed hold there at FF by up to 52.6 ps on rx_rst_n and tx_rst_n and
# by up to 25.9 ps on the inputs of the chains that start in a partition's core or transmit domain. Each
# such input gets delay cells beside its partition pin until its delay from the die's pin at FF has grown
# by the miss and a margin. The chain inputs are also held to the 0.4 ns budget of the functional mode,
# which left them about 110 ps at SS, and a delay cell costs twice at SS what it gives at FF, so their
# margin is only 4 ps.
set eco_inputs {}
foreach port [get_ports {rx_rst_n[*] tx_rst_n[*]}] {
    lappend eco_inputs [list [get_full_name $port] 70.0]
}
for {set partition 0} {$partition < 8} {incr partition} {
    for {set chain 2} {$chain <= 6} {incr chain} {
        lappend eco_inputs [list "scan_in\[[expr {8 * $partition + $chain}]\]" 30.0]
    }
}
# The same lateness reaches the partition pins that the top's registers drive. A register launches there on
# scan_clk in shift mode, and in capture, about 110 ps before the partition's register takes it at FF.
# Flat timing of the routed layout of the flow with the grid's row limit missed hold at FF in shift mode
# by 0.3 ps on port 7's eg_vl[3] and kept 0.5 ps on eg_vl[2], whose registers sit in u_output_7 next to
# the partition with only an inverter between. Every other such path kept 5.1 ps or more. These pins get
# delay cells until their arrival at FF has grown by the margin.
set eco_pins {}
foreach bit {2 3} {
    lappend eco_pins [list "u_port_7/eg_vl\[$bit\]" 15.0]
}
set eco_cell HB4xp67_ASAP7_75t_R
set eco_cells_per_input 4

# The partition pin that a die pin reaches through buffers.
proc partition_pin {bterm} {
    set net [$bterm getNet]
    for {set step 0} {$step < 8} {incr step} {
        set next ""
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$inst getMaster] getName] eq $::partition_master} {
                return $iterm
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} {
                    set next [$output getNet]
                }
            }
        }
        if {$next eq ""} {
            break
        }
        set net $next
    }
    error "no partition pin behind [$bterm getName]"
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

# The delay from the die's pin to the partition pin, or the arrival itself at a pin driven from inside.
proc input_delay {port pin scene} {
    if {$port eq ""} {
        return [early_arrival $pin $scene]
    }
    return [expr {[early_arrival $pin $scene] - [early_arrival $port $scene]}]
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
foreach entry $eco_inputs {
    lassign $entry port_name extra
    set bterm [$block findBTerm $port_name]
    set iterm [partition_pin $bterm]
    set pin [get_pins [pin_name $iterm]]
    set port [get_ports $port_name]
    lappend eco_plans [list $port_name $iterm $extra [input_delay $port $pin shift_fast] [input_delay $port $pin shift_slow]]
}
foreach entry $eco_pins {
    lassign $entry pin_path extra
    lassign [split $pin_path /] inst_name term_name
    set iterm [[$block findInst $inst_name] findITerm $term_name]
    if {$iterm eq "NULL"} {
        error "no partition pin $pin_path"
    }
    set pin [get_pins [pin_name $iterm]]
    lappend eco_plans [list - $iterm $extra [input_delay "" $pin shift_fast] [input_delay "" $pin shift_slow]]
}

global_route -start_incremental
unset_dont_use $hold_cells
set eco_nets {}
set eco_report {}
foreach plan $eco_plans {
    lassign $plan port_name iterm extra fast_before slow_before
    set pin [get_pins [pin_name $iterm]]
    if {$port_name eq "-"} {
        set port ""
        set label [string map {[ _ ] {} / _} [pin_name $iterm]]
    } else {
        set port [get_ports $port_name]
        set label [string map {[ _ ] {}} $port_name]
    }
    set driver_net [$iterm getNet]
    lappend eco_nets $driver_net
    set cells 0
    while {[input_delay $port $pin shift_fast] < $fast_before + $extra} {
        if {$cells == $eco_cells_per_input} {
            error "$port_name: $eco_cells_per_input delay cells did not add $extra ps at FF"
        }
        insert_buffer -buffer_cell $eco_cell -load_pins $pin -location [iterm_center $iterm] \
            -buffer_name eco_hold_${label}_$cells -net_name eco_hold_${label}_$cells
        lappend eco_nets [$iterm getNet]
        incr cells
        estimate_parasitics -placement
    }
    lappend eco_report [list $port_name [pin_name $iterm] $cells $fast_before $slow_before]
}
set_dont_use $hold_cells

# Only the new cells are legalized.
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

# RESULTS
write_db $results/eco.odb
write_def $results/eco.def

# REPORTS
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/eco.spef
read_spef $results/eco.spef
set channel [open $results/reports/eco.inputs.txt w]
puts $channel [format "%-14s %-22s %5s %10s %10s %10s %10s %10s" input partition_pin cells ff_before ff_after ss_before \
    ss_after func_setup]
set eco_failed 0
foreach entry $eco_report {
    lassign $entry port_name pin_path cells fast_before slow_before
    set pin [get_pins $pin_path]
    set port [expr {$port_name eq "-" ? "" : [get_ports $port_name]}]
    with_output_to_variable text [list report_checks -to $pin -path_delay max -format end -digits 1]
    if {![regexp {(-?[0-9.]+) \((MET|VIOLATED)\)} $text -> setup]} {
        error "no setup check at $pin_path"
    }
    puts $channel [format "%-14s %-22s %5d %10.1f %10.1f %10.1f %10.1f %10.1f" $port_name $pin_path $cells $fast_before \
        [input_delay $port $pin shift_fast] $slow_before [input_delay $port $pin shift_slow] $setup]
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
