# Times the path search that sign-off's timing audit makes from each input and to each output, on the
# top by its views or on the partition alone, and the counts of the timing graph behind it. A
# measurement, not a check.
set platform_dir $::env(PLATFORM_DIR)
set root [pwd]
source $root/flow/common/settings.tcl
source $root/flow/tarn_ctr/settings.tcl
set level $::env(LEVEL)
set layout $::env(LAYOUT)
set spef $::env(SPEF)
set sdc $::env(SDC)
foreach file [list $layout $spef $sdc] {
    if {![file exists $file]} {
        puts stderr "Error: $file is missing"
        exit 1
    }
}
set session_start [clock milliseconds]
proc seconds_since {start} {
    expr {([clock milliseconds] - $start) / 1000.0}
}

# LIBRARIES AND LAYOUT
foreach lib $slow_libs {
    read_liberty $lib
}
if {$level eq "tarn_ctr"} {
    read_liberty $memory_lib
    read_liberty $::env(PORT_DIR)/views/${partition_master}_slow.lib
} else {
    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
}
if {[file extension $layout] eq ".odb"} {
    read_db $layout
} else {
    read_def $layout
}
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
puts [format "layout and parasitics read: %.1f s" [seconds_since $session_start]]

# CONSTRAINTS
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
# The timer's removal of common clock path pessimism can be turned off, to see its share of the tags.
if {$::env(CRPR) eq "off"} {
    sta::set_crpr_enabled 0
}
set start [clock milliseconds]
source $sdc
foreach clock [all_clocks] {
    set_propagated_clock $clock
}
sta::worst_slack_cmd max
sta::worst_slack_cmd min
puts [format "constraints and first full timing: %.1f s" [seconds_since $start]]

# SIZE
proc report_size {label} {
    set vertices 0
    set iterator [sta::vertex_iterator]
    while {[$iterator has_next]} {
        $iterator next
        incr vertices
    }
    $iterator finish
    puts [format "size %-7s clocks %d vertices %d endpoints %d tags %d tag_groups %d clk_infos %d paths %d" $label \
        [llength [all_clocks]] $vertices [sta::endpoint_count] [sta::tag_count] [sta::tag_group_count] \
        [sta::clk_info_count] [sta::path_count]]
}
report_size before

# Endpoints by what holds them (a cell's by its pin), and the paths that a search looks at there.
proc endpoint_kind {pin} {
    if {[sta::Pin_is_top_level_port $pin]} {
        return port
    }
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {$master eq $::partition_master || $master eq $::memory_master} {
        return $master
    }
    return "cell [get_property $pin lib_pin_name]"
}
set kinds {}
foreach pin [sta::endpoints] {
    set paths 0
    foreach vertex [$pin vertices] {
        foreach edge {rise fall} {
            foreach side {min max} {
                set iterator [$vertex path_iterator $edge $side]
                while {[$iterator has_next]} {
                    $iterator next
                    incr paths
                }
                $iterator finish
            }
        }
    }
    set kind [endpoint_kind $pin]
    if {![dict exists $kinds $kind]} {
        dict set kinds $kind {0 0}
    }
    lassign [dict get $kinds $kind] pins total
    dict set kinds $kind [list [incr pins] [incr total $paths]]
}
foreach kind [lsort [dict keys $kinds]] {
    lassign [dict get $kinds $kind] pins paths
    puts [format "endpoints %-19s %7d pins %9d paths" $kind $pins $paths]
}

# SEARCHES
# Each search is made REPEATS times, and the least and the greatest time are printed, on the clock and
# in the session's processor time. The machine is shared, so the processor time is the steadier figure
# at one thread; at several it is the sum over the threads.
set repeats $::env(REPEATS)
set ticks [exec getconf CLK_TCK]
proc processor_ms {} {
    set file [open /proc/[pid]/stat]
    set text [read $file]
    close $file
    set fields [string range $text [expr {[string last ")" $text] + 2}] end]
    lassign [lrange $fields 11 12] user system
    expr {($user + $system) * 1000 / $::ticks}
}

proc timed_search {label port args} {
    set times {}
    set processor {}
    for {set run 0} {$run < $::repeats} {incr run} {
        set start [clock milliseconds]
        set start_processor [processor_ms]
        set ends [find_timing_paths -path_delay min_max {*}$args]
        lappend times [expr {[clock milliseconds] - $start}]
        lappend processor [expr {[processor_ms] - $start_processor}]
    }
    set times [lsort -integer $times]
    set processor [lsort -integer $processor]
    set direction [expr {$port eq "-" ? "-" : [sta::port_direction [get_ports $port]]}]
    puts [format "search %-14s %-22s %-6s threads %d %4d paths %6d to %6d ms, processor %6d to %6d ms" $label $port \
        $direction [sta::thread_count] [llength $ends] [lindex $times 0] [lindex $times end] [lindex $processor 0] \
        [lindex $processor end]]
    return $ends
}

proc port_search {label port} {
    set name [get_full_name $port]
    if {[sta::port_direction $port] eq "input"} {
        timed_search $label $name -from $port
    } else {
        timed_search $label $name -to $port
    }
}

set samples [get_ports $::env(PORTS)]
port_search warm-up [lindex $samples 0]

foreach threads $::env(THREAD_COUNTS) {
    sta::set_thread_count $threads
    foreach port $samples {
        port_search as-is $port
    }
    timed_search every-endpoint -
}
sta::set_thread_count [lindex $::env(THREAD_COUNTS) 0]

# ONE ENDPOINT
# The same search held to a single endpoint that the input reaches: the first found path's, or else the
# first timing endpoint in its fanout.
foreach port $samples {
    if {[sta::port_direction $port] ne "input"} continue
    set reached [get_fanout -from $port -flat -endpoints_only]
    set ends [find_timing_paths -path_delay max -from $port]
    if {[llength $ends]} {
        set endpoint [[lindex $ends 0] pin]
    } elseif {[llength $reached]} {
        set endpoint [lindex $reached 0]
    } else {
        puts [format "search %-14s %-22s no endpoint in its fanout" one-endpoint [get_full_name $port]]
        continue
    }
    timed_search one-endpoint [get_full_name $port] -from $port -to $endpoint
    puts [format "fanout %-22s %d endpoint pins, searched to %s" [get_full_name $port] [llength $reached] \
        [get_full_name $endpoint]]
}

# The filtered search's own count of the arrivals it visits, in the log.
sta::set_debug search 1
port_search debug [lindex $samples 0]
sta::set_debug search 0

report_size after
puts [format "session: %.1f s" [seconds_since $session_start]]
