source [file dirname [file normalize [info script]]]/common/extracted.tcl

# LIMITS
# Insertion and skew in ps by clock name. At the partition core_clk is held to the whole budget on its own
# tree, and only the top's flat run gives the figure across both levels.
set limits {
    core_clk {600 100}
    rx_clk_* {350 80}
    tx_clk {350 80}
}

# SINKS
# Register clock pins, among them the flip-flops behind clock gates, set the skew. The gates' own CLK
# pins, which all_registers leaves out, sit a level up the tree and are reported apart from them.
set gate_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "name == CLK"]

proc clock_span {pins name corner} {
    set earliest {}
    set latest {}
    set count 0
    foreach pin $pins {
        set arrivals [rising_arrivals $pin $corner]
        if {![dict exists $arrivals $name]} {
            continue
        }
        lassign [dict get $arrivals $name] early late
        if {$earliest eq "" || $early < [lindex $earliest 0]} {
            set earliest [list $early [get_full_name $pin]]
        }
        if {$latest eq "" || $late > [lindex $latest 0]} {
            set latest [list $late [get_full_name $pin]]
        }
        incr count
    }
    return [list $count $earliest $latest]
}

# MEASUREMENT
# Latency from the clock port to each sink, early at the minimum and late at the maximum, so that the
# skew holds the derates' spread as well.
set rows {}
set extremes {}
set failed 0
foreach corner {slow fast} {
    foreach clock [lsort -command {apply {{a b} {string compare [get_name $a] [get_name $b]}}} [all_clocks]] {
        set name [get_name $clock]
        lassign [clock_span [all_registers -clock $clock -clock_pins] $name $corner] sinks earliest latest
        lassign [clock_span $gate_pins $name $corner] gates gate_earliest gate_latest

        set insertion_limit -
        set skew_limit -
        foreach {pattern limit} $limits {
            if {[string match $pattern $name]} {
                lassign $limit insertion_limit skew_limit
                break
            }
        }
        if {$sinks == 0} {
            lappend rows [format "%-10s %-5s %6d %8s %8s %8s %5d %8s %8s %6s %5s fail" $name $corner 0 - - - $gates - - $insertion_limit $skew_limit]
            set failed 1
            continue
        }
        set minimum [lindex $earliest 0]
        set maximum [lindex $latest 0]
        set skew [expr {$maximum - $minimum}]
        set gate_minimum [expr {$gates ? [format %.1f [lindex $gate_earliest 0]] : "-"}]
        set gate_maximum [expr {$gates ? [format %.1f [lindex $gate_latest 0]] : "-"}]
        set result pass
        if {$insertion_limit ne "-" && ($maximum > $insertion_limit || $skew > $skew_limit)} {
            set result fail
            set failed 1
        }
        lappend rows [format "%-10s %-5s %6d %8.1f %8.1f %8.1f %5d %8s %8s %6s %5s %s" $name $corner $sinks $minimum $maximum $skew \
            $gates $gate_minimum $gate_maximum $insertion_limit $skew_limit $result]
        lappend extremes [format "%-10s %-5s earliest %8.1f %s" $name $corner {*}$earliest]
        lappend extremes [format "%-10s %-5s latest   %8.1f %s" $name $corner {*}$latest]
    }
}

# REPORT
file mkdir [file dirname $::env(REPORT)]
set report [open $::env(REPORT) w]
puts $report "Clock trees of $level from extracted parasitics, latency from the clock port in ps. The limits are\nthe insertion and the skew, held against the register sinks.\n"
puts $report [format "%-10s %-5s %6s %8s %8s %8s %5s %8s %8s %6s %5s %s" clock corner sinks min_ps max_ps skew_ps gates gate_min gate_max limit skew result]
puts $report [join $rows \n]
if {$level eq "tarn_port"} {
    puts $report "\ncore_clk here is the partition's own tree from its pin. Its skew across both levels comes from the top's run."
}
puts $report "\n[join $extremes \n]"
close $report
puts [join $rows \n]

if {$failed} {
    puts stderr "Error: a clock tree misses its insertion or skew limit or reaches no register, see $::env(REPORT)"
    exit 1
}
