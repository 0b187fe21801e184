source [file dirname [file normalize [info script]]]/common/extracted.tcl

# LIMITS
set delay_limit [expr {[info exists ::env(GRAY_DELAY_LIMIT)] ? $::env(GRAY_DELAY_LIMIT) : 1000.0}]
set skew_limit [expr {[info exists ::env(GRAY_SKEW_LIMIT)] ? $::env(GRAY_SKEW_LIMIT) : 200.0}]

# BUSES
# Each FIFO's pointer registers and the first stages of the synchronizer that samples them, by bit. The
# name pattern leaves out wr_ptr_gray_full, which never crosses.
set buses {}
foreach cell [get_cells -hierarchical *] {
    set name [get_full_name $cell]
    if {[regexp {^(.*)\.(wr|rd)_ptr_gray\[(\d+)\]} $name -> fifo side bit]} {
        dict set buses $fifo.${side}_ptr_gray launch $bit $cell
    } elseif {[regexp {^(.*)\.u_(wr|rd)_ptr_sync\.meta_q\[(\d+)\]} $name -> fifo side bit]} {
        dict set buses $fifo.${side}_ptr_gray capture $bit $cell
    }
}
if {![dict size $buses]} {
    puts stderr "Error: no Gray pointer bus found in $level"
    exit 1
}

# MEASUREMENT
# A bit's arrival at its first synchronizer stage includes the launch clock latency, and its delay is
# that arrival less the latency, as the max-delay bound counts it from the register. The skew is the
# spread of arrivals. A bit counts only where a timed path joins the register to the stage of its own
# index.
set rows {}
set bits_table {}
set failed 0
foreach corner {slow fast} {
    dict for {bus parts} $buses {
        set launch [expr {[dict exists $parts launch] ? [dict get $parts launch] : {}}]
        set capture [expr {[dict exists $parts capture] ? [dict get $parts capture] : {}}]
        set expected [expr {[tcl::mathfunc::max -1 {*}[dict keys $launch] {*}[dict keys $capture]] + 1}]
        set delays {}
        set arrivals {}
        dict for {bit register} $launch {
            if {![dict exists $capture $bit]} {
                continue
            }
            set stage [dict get $capture $bit]
            if {![llength [find_timing_paths -from $register -to $stage -path_delay max -scene $corner]]} {
                continue
            }
            set launch_arrivals [rising_arrivals [get_pins -of_objects $register -filter "is_register_clock == 1"] $corner]
            if {[dict size $launch_arrivals] != 1} {
                continue
            }
            lassign [dict keys $launch_arrivals] clock
            set latency [lindex [dict get $launch_arrivals $clock] 1]
            set stage_arrivals [rising_arrivals [get_pins -of_objects $stage -filter "name == D"] $corner]
            if {![dict exists $stage_arrivals $clock]} {
                continue
            }
            set arrival [lindex [dict get $stage_arrivals $clock] 1]
            set delay [expr {$arrival - $latency}]
            lappend delays $delay
            lappend arrivals $arrival
            lappend bits_table [format "%-60s %-5s %4d %-9s %9.1f %9.1f %10.1f" $bus $corner $bit $clock $latency $delay $arrival]
        }

        set count [llength $delays]
        if {$count} {
            set worst [tcl::mathfunc::max {*}$delays]
            set skew [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
        } else {
            set worst 0.0
            set skew 0.0
        }
        set result pass
        if {$count == 0 || $count < $expected || $worst >= $delay_limit || $skew >= $skew_limit} {
            set result fail
            set failed 1
        }
        lappend rows [format "%-60s %-5s %2d/%-2d %9.1f %8.1f %s" $bus $corner $count $expected $worst $skew $result]
    }
}

# REPORT
file mkdir [file dirname $::env(REPORT)]
set report [open $::env(REPORT) w]
puts $report "Gray pointer buses of $level from extracted parasitics, limits $delay_limit ps delay and $skew_limit ps skew\n"
puts $report [format "%-60s %-5s %5s %9s %8s %s" bus corner bits worst_ps skew_ps result]
puts $report [join $rows \n]
puts $report "\n[format "%-60s %-5s %4s %-9s %9s %9s %10s" bus corner bit clock latency_ps delay_ps arrival_ps]"
puts $report [join $bits_table \n]
close $report
puts [join $rows \n]

if {$failed} {
    puts stderr "Error: a Gray pointer bus misses its delay or skew limit or lacks bits, see $::env(REPORT)"
    exit 1
}
