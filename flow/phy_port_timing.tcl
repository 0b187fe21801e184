# The top's PHY ports timed as sign-off times the top, through the partitions' views, one corner a
# session. A receive input or transmit output with no setup or no hold path fails it.
set platform_dir $::env(PLATFORM_DIR)
set root [pwd]
source $root/flow/common/settings.tcl
source $root/flow/tarn_ctr/settings.tcl
set corner $::env(CORNER)
foreach file [list $::env(LAYOUT) $::env(SPEF) $::env(SDC)] {
    if {![file exists $file]} {
        puts stderr "Error: $file is missing"
        exit 1
    }
}

# LIBRARIES
switch $corner {
    slow {set libs $slow_libs}
    fast {set libs $fast_libs}
    default {
        puts stderr "Error: unknown corner $corner"
        exit 1
    }
}
foreach lib $libs {
    read_liberty $lib
}
read_liberty $memory_lib
read_liberty $::env(PORT_DIR)/views/${partition_master}_$corner.lib

# LAYOUT AND PARASITICS
read_db $::env(LAYOUT)
set spef $::env(SPEF)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

# CONSTRAINTS
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# PATHS
# One search for each direction and check. A port is timed at a check when a path of that check starts
# (inputs) or ends (outputs) at it. Several paths an endpoint are kept so that no port hides behind
# another at a shared endpoint.
set inputs [get_ports {rx_block[*] rx_header[*]}]
set outputs [get_ports {tx_block[*] tx_header[*]}]
set found {}
foreach check {max min} {
    foreach {direction ports} [list input $inputs output $outputs] {
        set key [expr {$direction eq "input" ? "-from" : "-to"}]
        set ends [find_timing_paths $key $ports -path_delay $check -group_path_count 1000000 \
            -endpoint_path_count 8 -unique_paths_to_endpoint]
        foreach end $ends {
            set port_pin [get_property $end [expr {$direction eq "input" ? "startpoint" : "endpoint"}]]
            set other_pin [get_property $end [expr {$direction eq "input" ? "endpoint" : "startpoint"}]]
            set port [get_full_name $port_pin]
            set slack [sta::time_sta_ui [$end slack]]
            if {[dict exists $found $port $check] && [lindex [dict get $found $port $check] 0] <= $slack} continue
            set launch [get_name [get_property $end startpoint_clock]]
            set capture [get_name [get_property $end endpoint_clock]]
            set clock_pin [expr {$direction eq "input" ? [get_full_name [get_property $end endpoint_clock_pin]] : ""}]
            dict set found $port $check [list $slack $launch $capture [get_full_name $other_pin] $clock_pin]
        }
    }
}

# The lane clock of each receive bit and the transmit clock of each transmit bit.
proc expected_clock {port} {
    regexp {^(\w+)\[(\d+)\]$} $port -> bus bit
    switch $bus {
        rx_block {return rx_clk_[expr {$bit / 64}]}
        rx_header {return rx_clk_[expr {$bit / 2}]}
        tx_block {return tx_clk_[expr {$bit / 256}]}
        tx_header {return tx_clk_[expr {$bit / 8}]}
    }
}

# GROUPS
set report [open $::env(REPORT) w]
proc say {line} {
    puts $::report $line
    puts $line
}
say "PHY port timing, $corner corner, [file tail $::env(SDC)]"
say [format "%-10s %-6s %6s %6s %6s %11s %11s  %-s" group dir ports setup hold "setup ps" "hold ps" "clocks, partition pins"]
set failures {}
foreach {group direction} {rx_block input rx_header input tx_block output tx_header output} {
    set names [lmap port [get_ports $group\[*\]] {get_full_name $port}]
    set counts {max 0 min 0}
    set worst {max {} min {}}
    set clocks {}
    set pins {}
    foreach port $names {
        foreach check {max min} {
            if {![dict exists $found $port $check]} {
                lappend failures "$port has no timed [expr {$check eq "max" ? "setup" : "hold"}] path"
                continue
            }
            lassign [dict get $found $port $check] slack launch capture pin clock_pin
            dict incr counts $check
            if {[dict get $worst $check] eq "" || $slack < [lindex [dict get $worst $check] 0]} {
                dict set worst $check [list $slack $port $pin $launch $clock_pin]
            }
            set expected [expected_clock $port]
            if {$launch ne $expected || $capture ne $expected} {
                lappend failures "$port is timed from $launch to $capture, not on $expected"
            }
            if {![string match u_port_*/* $pin]} {
                lappend failures "$port is timed [expr {$direction eq "input" ? "into" : "from"}] $pin, not a partition pin"
            }
            if {$direction eq "input" && ![string match {u_port_*/rx_clk\[*\]} $clock_pin]} {
                lappend failures "$port is checked against $clock_pin, not a partition's lane clock pin"
            }
            dict set clocks $launch 1
            dict set pins [regsub {/.*$} $pin {}] 1
        }
    }
    set figures {}
    foreach check {max min} {
        set entry [dict get $worst $check]
        if {$entry eq ""} {
            lappend figures none
        } else {
            lappend figures [format %+.1f [lindex $entry 0]]
        }
    }
    set clock_names [lsort -dictionary [dict keys $clocks]]
    say [format "%-10s %-6s %6d %6d %6d %11s %11s  %s to %s (%d clocks), %d partitions" $group $direction \
        [llength $names] [dict get $counts max] [dict get $counts min] {*}$figures \
        [lindex $clock_names 0] [lindex $clock_names end] [llength $clock_names] [dict size $pins]]
    foreach check {max min} {
        set entry [dict get $worst $check]
        if {$entry eq ""} continue
        lassign $entry slack port pin launch clock_pin
        set against [expr {$clock_pin eq "" ? "" : " at $clock_pin"}]
        say [format "  worst %-5s %+8.1f ps  %s %s %s%s, %s" [expr {$check eq "max" ? "setup" : "hold"}] $slack \
            $port [expr {$direction eq "input" ? "into" : "from"}] $pin $against $launch]
        if {$slack < 0 && ($check eq "min" || $corner eq "slow")} {
            lappend failures "$group worst [expr {$check eq "max" ? "setup" : "hold"}] slack is negative"
        }
    }
}

# VERDICT
foreach failure [lrange $failures 0 19] {
    say "FAIL $failure"
}
if {[llength $failures]} {
    say "phy port timing: $corner corner fails, [llength $failures] faults"
    close $report
    exit 1
}
say "phy port timing: $corner corner passes"
close $report
