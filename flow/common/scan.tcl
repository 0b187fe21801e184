# SCAN TWINS
# DFFHQNxN becomes SDFHxN of the same threshold voltage. Both have QN alone, so D, CLK and QN keep their
# nets and the chains invert from one flip-flop to the next.
proc scan_twin {master} {
    if {![regexp {^DFFHQN(x[0-9]+)_(ASAP7_75t_\w+)$} [$master getName] -> size flavour]} {
        return NULL
    }
    return [[ord::get_db] findMaster SDFH${size}_$flavour]
}

proc scan_exempt {inst} {
    foreach pattern $::scan_exempt_cells {
        if {[string match $pattern [$inst getName]]} {
            return 1
        }
    }
    return 0
}

# The flip-flops that get a scan twin. Any other flip-flop without one stops the flow.
proc scan_candidates {block} {
    set found {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isSequential] || ![string match DFF* [$master getName]] || [scan_exempt $inst]} {
            continue
        }
        if {[scan_twin $master] eq "NULL"} {
            error "flip-flop [$inst getName] ([$master getName]) has no scan twin"
        }
        lappend found $inst
    }
    return $found
}

# SWAP
# The kit's scan flip-flops have two pins more, which the database cannot swap in place, so each flip-flop
# is rebuilt under its own name with its nets.
proc scan_swap {block} {
    set swapped 0
    foreach inst [scan_candidates $block] {
        set name [$inst getName]
        set twin [scan_twin [$inst getMaster]]
        set origin [$inst getOrigin]
        set status [$inst getPlacementStatus]
        set connections {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        set inst [odb::dbInst_create $block $twin $name]
        foreach {pin net} $connections {
            [$inst findITerm $pin] connect $net
        }
        if {$status ne "NONE"} {
            $inst setOrigin {*}$origin
            $inst setPlacementStatus $status
        }
        incr swapped
    }
    puts "scan: $swapped flip-flops swapped for their scan twins"
    return $swapped
}

# LOCATION ORDER
# A serpentine over bands of the instances' bounding box: each band is read west to east and the next one
# back, so that a chain never jumps across the area. The band height keeps steps along and across a band
# about equal.
proc instance_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc serpentine {insts} {
    if {[llength $insts] < 2} {
        return $insts
    }
    set points {}
    foreach inst $insts {
        lappend points [list $inst {*}[instance_centre $inst]]
    }
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set x_min [tcl::mathfunc::min {*}$xs]
    set y_min [tcl::mathfunc::min {*}$ys]
    set area [expr {max(1.0, ([tcl::mathfunc::max {*}$xs] - $x_min) * double([tcl::mathfunc::max {*}$ys] - $y_min))}]
    set band [expr {max(1.0, sqrt(2.0 * $area / [llength $insts]))}]
    set keyed {}
    foreach point $points {
        lassign $point inst x y
        set row [expr {int(($y - $y_min) / $band)}]
        set along [expr {$row % 2 ? -($x - $x_min) : ($x - $x_min)}]
        lappend keyed [list $inst $row $along]
    }
    lmap entry [lsort -integer -index 1 [lsort -real -index 2 $keyed]] {lindex $entry 0}
}

# BUFFER TREE
# Splits the loads by location into the fewest groups of at most fanout, puts a buffer at the centre of each
# group and goes on with the buffers' inputs until the driver's net takes no more than fanout loads.
proc split_by_location {iterms fanout} {
    set groups [expr {([llength $iterms] + $fanout - 1) / $fanout}]
    if {$groups <= 1} {
        return [list $iterms]
    }
    set points {}
    foreach iterm $iterms {
        lappend points [list $iterm {*}[instance_centre [$iterm getInst]]]
    }
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lmap point [lsort -integer -index [expr {$wide ? 1 : 2}] $points] {lindex $point 0}]
    set half [expr {[llength $sorted] * ($groups / 2) / $groups}]
    concat [split_by_location [lrange $sorted 0 $half-1] $fanout] [split_by_location [lrange $sorted $half end] $fanout]
}

proc signal_pin {master direction} {
    foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq $direction && [$mterm getSigType] eq "SIGNAL"} {
            return [$mterm getName]
        }
    }
    error "[$master getName] has no $direction signal pin"
}

proc buffer_tree {block net loads cell fanout prefix} {
    set master [[ord::get_db] findMaster $cell]
    set input [signal_pin $master INPUT]
    set output [signal_pin $master OUTPUT]
    set level 0
    set count 0
    while {[llength $loads] > $fanout} {
        set inputs {}
        foreach group [split_by_location $loads $fanout] {
            set name ${prefix}_${level}_$count
            set buffer [odb::dbInst_create $block $master $name]
            set branch [odb::dbNet_create $block ${name}_out]
            set xs {}
            set ys {}
            foreach iterm $group {
                lassign [instance_centre [$iterm getInst]] x y
                lappend xs $x
                lappend ys $y
                $iterm disconnect
                $iterm connect $branch
            }
            $buffer setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
            $buffer setPlacementStatus PLACED
            [$buffer findITerm $output] connect $branch
            lappend inputs [$buffer findITerm $input]
            incr count
        }
        set loads $inputs
        incr level
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    puts "scan: [$net getName] reaches its loads through $count buffers in $level levels"
}

# CHAINS
# Registers are grouped by the functional clock that reaches them. Each chain walks its trees in order, with
# a lockup latch on the last flip-flop's clock before it enters the next tree. A tree named by several
# chains is cut into consecutive stretches of its location order, the chains with other trees taking the
# first ones, so that all of them come out equally long.
proc scan_domains {block scan_cells} {
    set scan_names {}
    foreach inst $scan_cells {
        dict set scan_names [$inst getName] 1
    }
    set domains {}
    set seen {}
    foreach clock [all_clocks] {
        set members {}
        foreach cell [all_registers -clock $clock -edge_triggered -cells] {
            set inst [sta::sta_to_db_inst $cell]
            if {[dict exists $scan_names [$inst getName]]} {
                lappend members $inst
                dict incr seen [$inst getName]
            }
        }
        dict set domains [get_name $clock] [serpentine $members]
    }
    foreach inst $scan_cells {
        set name [$inst getName]
        if {![dict exists $seen $name] || [dict get $seen $name] != 1} {
            error "scan flip-flop $name is not reached by exactly one clock"
        }
    }
    return $domains
}

proc connect_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

proc output_net {block inst pin} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] eq "NULL"} {
        set net [odb::dbNet_create $block [$inst getName]_$pin]
        $iterm connect $net
    }
    return [$iterm getNet]
}

# Removes a net that only a tie cell or a buffer after one drives, once nothing else reads it.
proc remove_tie {net} {
    if {$net eq "NULL" || [$net getBTermCount] > 0 || [$net getITermCount] > 1} {
        return
    }
    set driver [$net getFirstOutput]
    odb::dbNet_destroy $net
    if {$driver eq "NULL"} {
        return
    }
    set inst [$driver getInst]
    set input_net NULL
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            set input_net [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    remove_tie $input_net
}

proc scan_cells {block} {
    set found {}
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    return $found
}

proc scan_stitch {block chains results {first_port 0} {end_near_port 0}} {
    set scan_cells [scan_cells $block]
    set domains [scan_domains $block $scan_cells]

    # Every tree with scan flip-flops must be named by a chain.
    set named [lsort -unique [concat {*}$chains]]
    dict for {domain members} $domains {
        if {[llength $members] && $domain ni $named} {
            error "[llength $members] scan flip-flops of $domain are in no chain"
        }
    }

    # Fixed lengths, and the shared trees' stretches.
    set fixed {}
    set sharing {}
    dict for {domain members} $domains {
        set owners [lsearch -all [lmap chain $chains {expr {$domain in $chain}}] 1]
        if {[llength $owners] > 1} {
            dict set sharing $domain $owners
        }
    }
    for {set index 0} {$index < [llength $chains]} {incr index} {
        set length 0
        foreach domain [lindex $chains $index] {
            if {![dict exists $sharing $domain]} {
                incr length [llength [dict get $domains $domain]]
            }
        }
        lappend fixed $length
    }
    set parts {}
    dict for {domain owners} $sharing {
        set members [dict get $domains $domain]
        set total [llength $members]
        foreach owner $owners {
            incr total [lindex $fixed $owner]
        }
        set ranked [lsort -integer -decreasing -index 1 [lmap owner $owners {list $owner [lindex $fixed $owner]}]]
        set owners [lmap entry $ranked {lindex $entry 0}]
        set start 0
        set left [llength $owners]
        foreach owner $owners {
            set share [expr {max(0, int(round(double($total) / [llength $owners])) - [lindex $fixed $owner])}]
            if {[incr left -1] == 0} {
                set share [expr {[llength $members] - $start}]
            }
            dict set parts $owner $domain [lrange $members $start [expr {$start + $share - 1}]]
            incr start $share
        }
    }

    # Stitching, from scan_in through the trees to scan_out.
    set lockup [[ord::get_db] findMaster $::lockup_cell]
    file mkdir $results/reports
    set report [open $results/reports/scan.chains.txt w]
    puts $report [format "%-6s %8s %8s  %s" chain length lockups trees]
    set listing [open $results/reports/scan.order.txt w]
    set latches 0
    for {set index 0} {$index < [llength $chains]} {incr index} {
        set order {}
        set trees {}
        foreach domain [lindex $chains $index] {
            set members [expr {[dict exists $parts $index $domain] ? [dict get $parts $index $domain] : [dict get $domains $domain]}]
            if {[llength $members]} {
                lappend order $members
                lappend trees "$domain [llength $members]"
            }
        }
        set port_index [expr {$first_port + $index}]

        # A chain's last stretch may run either way. Where scan_out is far from the logic, the stretch ends
        # at whichever of its two ends is nearer the pin, since that output keeps a port budget in the
        # functional mode.
        if {$end_near_port && [llength $order]} {
            set box [[$block findBTerm "scan_out\[$port_index\]"] getBBox]
            set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
            set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
            set last [lindex $order end]
            lassign [instance_centre [lindex $last 0]] first_x first_y
            lassign [instance_centre [lindex $last end]] end_x end_y
            if {abs($first_x - $pin_x) + abs($first_y - $pin_y) < abs($end_x - $pin_x) + abs($end_y - $pin_y)} {
                lset order end [lreverse $last]
            }
        }
        set source [[$block findBTerm "scan_in\[$port_index\]"] getNet]
        set previous ""
        set length 0
        set lockups 0
        foreach members $order {
            if {$previous ne ""} {
                set name scan_lockup_$port_index\_$lockups
                set latch [odb::dbInst_create $block $lockup $name]
                $latch setOrigin {*}[$previous getOrigin]
                $latch setPlacementStatus PLACED
                connect_pin $latch D $source
                connect_pin $latch CLK [[$previous findITerm CLK] getNet]
                set source [odb::dbNet_create $block ${name}_q]
                connect_pin $latch Q $source
                puts $listing "$port_index $name"
                incr lockups
            }
            foreach inst $members {
                connect_pin $inst SI $source
                set source [output_net $block $inst QN]
                puts $listing "$port_index [$inst getName]"
                set previous $inst
                incr length
            }
        }

        # scan_out takes the last flip-flop's output in place of the tie that synthesis left on it, with
        # or without a buffer after the tie.
        set port [$block findBTerm "scan_out\[$port_index\]"]
        set tied [$port getNet]
        $port disconnect
        remove_tie $tied
        $port connect $source
        incr latches $lockups
        puts $report [format "%-6d %8d %8d  %s" $port_index $length $lockups [join $trees ", "]]
    }
    close $report
    close $listing

    # Scan enable to every SE pin, through a tree of buffers.
    set enable [[$block findBTerm scan_en] getNet]
    set loads [lmap inst $scan_cells {$inst findITerm SE}]
    buffer_tree $block $enable $loads $::scan_enable_buffer $::scan_enable_fanout scan_enable

    puts "scan: [llength $chains] chains stitched over [llength $scan_cells] flip-flops with $latches lockup latches"
}
