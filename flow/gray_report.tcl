source [file dirname [file normalize [info script]]]/common/extracted.tcl

# LIMITS
set delay_limit [expr {[info exists ::env(GRAY_DELAY_LIMIT)] ? $::env(GRAY_DELAY_LIMIT) : 1000.0}]
set skew_limit [expr {[info exists ::env(GRAY_SKEW_LIMIT)] ? $::env(GRAY_SKEW_LIMIT) : 200.0}]

set errors {}

# EXPECTED BUSES
# The list names the partition's buses, one "NAME BITS" a line. At the top each of them is expected under
# every partition instance that PARTITIONS names, and the top's own logic is expected to have none.
set expected {}
set list_file [open $::env(GRAY_BUSES)]
set line_number 0
while {[gets $list_file line] >= 0} {
    incr line_number
    set line [string trim [regsub {#.*} $line {}]]
    if {$line eq ""} {
        continue
    }
    if {![regexp {^(\S+)\s+(\d+)$} $line -> name width]} {
        lappend errors "unparsed line $line_number of $::env(GRAY_BUSES): $line"
        continue
    }
    if {$level eq "tarn_ctr"} {
        foreach partition $::env(PARTITIONS) {
            dict set expected $partition/$name $width
        }
    } else {
        dict set expected $name $width
    }
}
close $list_file
if {![dict size $expected]} {
    lappend errors "no bus listed in $::env(GRAY_BUSES)"
}

# SYNCHRONIZERS
# Every first stage of a bus synchronizer is a meta_q bit with an index. Each bit's launch register is found
# from the timing graph, and the bus takes the name of those registers.
set buses {}
set single_bit 0
foreach cell [get_cells -hierarchical *meta_q*] {
    set name [get_full_name $cell]
    if {![regexp {^(.+)\.meta_q\[(\d+)\]} $name -> synchronizer bit]} {
        incr single_bit
        continue
    }
    set stage_pin [get_pins -of_objects $cell -filter "name == D"]
    set launch_cells [get_fanin -to $stage_pin -flat -startpoints_only -only_cells]
    set launch_names {}
    foreach launch $launch_cells {
        lappend launch_names [get_full_name $launch]
    }
    if {[llength $launch_names] != 1 || ![regexp {^(.+)\[(\d+)\](?:\$[^\[\]]*)?$} [lindex $launch_names 0] -> bus launch_bit]} {
        lappend errors "$name: launched by [llength $launch_names] registers ([join $launch_names {, }]), not by one bus bit"
        continue
    }
    if {$launch_bit != $bit} {
        lappend errors "$name: launched by bit $launch_bit of $bus"
        continue
    }
    if {[dict exists $buses $bus bits $bit]} {
        lappend errors "$name: bit $bit of $bus has a second first stage"
        continue
    }
    dict set buses $bus synchronizer $synchronizer
    dict set buses $bus bits $bit [list [lindex $launch_cells 0] $cell]
}

dict for {bus width} $expected {
    if {![dict exists $buses $bus]} {
        lappend errors "$bus: listed bus not found in the netlist"
    }
}
dict for {bus parts} $buses {
    if {![dict exists $expected $bus]} {
        lappend errors "$bus: bus synchronizer [dict get $parts synchronizer] not in the list"
    }
}

# MEASUREMENT
# A bit's delay runs from the launch register's clock pin to the D pin of its first synchronizer stage,
# which is the arrival at that pin less the launch clock latency, as the max-delay bound counts it. The
# skew is the spread of the bits' arrivals at their first stages from the same launch edge. Late arrivals
# are used for both.
set rows {}
set bits_table {}
foreach corner {slow fast} {
    dict for {bus width} $expected {
        if {![dict exists $buses $bus]} {
            continue
        }
        set bits [dict get $buses $bus bits]
        set delays {}
        set arrivals {}
        set launch_clock {}
        set capture_clock {}
        foreach bit [lsort -integer [dict keys $bits]] {
            lassign [dict get $bits $bit] register stage
            if {![llength [find_timing_paths -from $register -to $stage -path_delay max -scene $corner]]} {
                lappend errors "$bus bit $bit: no timed path at $corner"
                continue
            }
            set launch_arrivals [rising_arrivals [get_pins -of_objects $register -filter "is_register_clock == 1"] $corner]
            set capture_arrivals [rising_arrivals [get_pins -of_objects $stage -filter "is_register_clock == 1"] $corner]
            if {[dict size $launch_arrivals] != 1 || [dict size $capture_arrivals] != 1} {
                lappend errors "$bus bit $bit: [dict size $launch_arrivals] launch and [dict size $capture_arrivals] capture clocks at $corner"
                continue
            }
            lassign [dict keys $launch_arrivals] clock
            lappend launch_clock $clock
            lappend capture_clock [dict keys $capture_arrivals]
            set latency [lindex [dict get $launch_arrivals $clock] 1]
            set stage_arrivals [rising_arrivals [get_pins -of_objects $stage -filter "name == D"] $corner]
            if {![dict exists $stage_arrivals $clock]} {
                lappend errors "$bus bit $bit: no arrival from $clock at the first stage at $corner"
                continue
            }
            set arrival [lindex [dict get $stage_arrivals $clock] 1]
            set delay [expr {$arrival - $latency}]
            lappend delays $delay
            lappend arrivals $arrival
            lappend bits_table [format "%-60s %-5s %4d %-9s %9.1f %9.1f %10.1f" $bus $corner $bit $clock $latency $delay $arrival]
        }

        set count [llength $delays]
        set launch_clock [lsort -unique $launch_clock]
        set capture_clock [lsort -unique $capture_clock]
        if {[llength $launch_clock] != 1 || [llength $capture_clock] != 1 || $launch_clock eq $capture_clock} {
            lappend errors "$bus: launched in {$launch_clock} and captured in {$capture_clock} at $corner"
        }
        if {$count} {
            set worst [tcl::mathfunc::max {*}$delays]
            set skew [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
        } else {
            set worst 0.0
            set skew 0.0
        }
        set result pass
        if {$count != $width} {
            set result fail
            lappend errors "$bus: $count of $width bits measured at $corner"
        }
        if {$worst >= $delay_limit} {
            set result fail
            lappend errors "$bus: delay [format %.1f $worst] ps at $corner, limit $delay_limit ps"
        }
        if {$skew >= $skew_limit} {
            set result fail
            lappend errors "$bus: skew [format %.1f $skew] ps at $corner, limit $skew_limit ps"
        }
        lappend rows [format "%-60s %-5s %-9s %-9s %2d/%-2d %9.1f %8.1f %s" $bus $corner \
            [join $launch_clock ,] [join $capture_clock ,] $count $width $worst $skew $result]
    }
}

# REPORT
file mkdir [file dirname $::env(REPORT)]
set report [open $::env(REPORT) w]
puts $report "Gray pointer buses of $level from extracted parasitics, limits $delay_limit ps delay and $skew_limit ps skew"
puts $report "buses listed [dict size $expected], found [dict size $buses], single-bit synchronizers $single_bit\n"
puts $report [format "%-60s %-5s %-9s %-9s %5s %9s %8s %s" bus corner launch capture bits worst_ps skew_ps result]
puts $report [join $rows \n]
puts $report "\n[format "%-60s %-5s %4s %-9s %9s %9s %10s" bus corner bit clock latency_ps delay_ps arrival_ps]"
puts $report [join $bits_table \n]
if {[llength $errors]} {
    puts $report "\nerrors"
    puts $report [join $errors \n]
}
close $report
puts [join $rows \n]

if {[llength $errors]} {
    puts stderr "Error: [llength $errors] Gray pointer bus problems in $level, see $::env(REPORT)"
    foreach error [lrange $errors 0 19] {
        puts stderr "  $error"
    }
    exit 1
}
