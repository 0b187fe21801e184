source [file dirname [file normalize [info script]]]/common/extracted.tcl

# LIMITS
# Insertion and skew in ps by clock name. At the partition core_clk is held to the whole budget on its own
# tree, and only the top's flat run gives the figure across both levels.
set limits {
    core_clk {600 100}
    rx_clk_* {350 80}
    tx_clk* {350 80}
}

# SINKS
# Flip-flop clock pins, among them those behind clock gates, set the skew. The memories' clock pins are
# placed ahead of the flip-flops on purpose and are reported apart, as are the gates' own CLK pins, which
# sit a level up the tree.
set gate_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "name == CLK"]

proc is_memory_pin {pin} {
    expr {[info exists ::memory_master] && [get_property [get_cells -of_objects $pin] ref_name] eq $::memory_master}
}

# Nominal arrival is midway between the early and the late one, since the derates are 5% each way.
proc clock_span {pins name corner} {
    set spans {}
    foreach group {flops memories} {
        dict set spans $group [dict create count 0 earliest {} latest {} early {} late {} sum 0.0]
    }
    foreach pin $pins {
        set arrivals [rising_arrivals $pin $corner]
        if {![dict exists $arrivals $name]} {
            continue
        }
        lassign [dict get $arrivals $name] early late
        set nominal [expr {($early + $late) / 2.0}]
        set group [expr {[is_memory_pin $pin] ? "memories" : "flops"}]
        set span [dict get $spans $group]
        if {[dict get $span earliest] eq "" || $nominal < [lindex [dict get $span earliest] 0]} {
            dict set span earliest [list $nominal [get_full_name $pin]]
        }
        if {[dict get $span latest] eq "" || $nominal > [lindex [dict get $span latest] 0]} {
            dict set span latest [list $nominal [get_full_name $pin]]
        }
        if {[dict get $span early] eq "" || $early < [dict get $span early]} {
            dict set span early $early
        }
        if {[dict get $span late] eq "" || $late > [dict get $span late]} {
            dict set span late $late
        }
        dict incr span count
        dict set span sum [expr {[dict get $span sum] + $nominal}]
        dict set spans $group $span
    }
    return $spans
}

# MEASUREMENT
# Insertion is the latest nominal arrival at a flip-flop, and skew the spread of nominal arrivals over
# the flip-flops. The derated spread, the latest late arrival less the earliest early one, is printed
# beside them; the timing checks count the derates with credit for the common tree.
set rows {}
set memory_rows {}
set extremes {}
set failed 0
foreach corner {slow fast} {
    foreach clock [lsort -command {apply {{a b} {string compare [get_name $a] [get_name $b]}}} [all_clocks]] {
        set name [get_name $clock]
        set spans [clock_span [all_registers -clock $clock -clock_pins] $name $corner]
        set flops [dict get $spans flops]
        set gate_span [dict get [clock_span $gate_pins $name $corner] flops]
        set sinks [dict get $flops count]
        set gates [dict get $gate_span count]

        set insertion_limit -
        set skew_limit -
        foreach {pattern limit} $limits {
            if {[string match $pattern $name]} {
                lassign $limit insertion_limit skew_limit
                break
            }
        }
        if {$sinks == 0} {
            lappend rows [format "%-10s %-5s %6d %8s %8s %8s %8s %5d %8s %8s %6s %5s fail" $name $corner 0 - - - - $gates - - $insertion_limit $skew_limit]
            set failed 1
            continue
        }
        set minimum [lindex [dict get $flops earliest] 0]
        set maximum [lindex [dict get $flops latest] 0]
        set skew [expr {$maximum - $minimum}]
        set derated [expr {[dict get $flops late] - [dict get $flops early]}]
        set gate_minimum [expr {$gates ? [format %.1f [lindex [dict get $gate_span earliest] 0]] : "-"}]
        set gate_maximum [expr {$gates ? [format %.1f [lindex [dict get $gate_span latest] 0]] : "-"}]
        set result pass
        if {$insertion_limit ne "-" && ($maximum > $insertion_limit || $skew > $skew_limit)} {
            set result fail
            set failed 1
        }
        lappend rows [format "%-10s %-5s %6d %8.1f %8.1f %8.1f %8.1f %5d %8s %8s %6s %5s %s" $name $corner $sinks $minimum $maximum $skew \
            $derated $gates $gate_minimum $gate_maximum $insertion_limit $skew_limit $result]
        lappend extremes [format "%-10s %-5s earliest %8.1f %s" $name $corner {*}[dict get $flops earliest]]
        lappend extremes [format "%-10s %-5s latest   %8.1f %s" $name $corner {*}[dict get $flops latest]]

        set memories [dict get $spans memories]
        if {[dict get $memories count] > 0} {
            set flop_mean [expr {[dict get $flops sum] / $sinks}]
            set memory_mean [expr {[dict get $memories sum] / [dict get $memories count]}]
            lappend memory_rows [format "%-10s %-5s %6d %8.1f %8.1f %8.1f" $name $corner [dict get $memories count] \
                [lindex [dict get $memories earliest] 0] [lindex [dict get $memories latest] 0] [expr {$flop_mean - $memory_mean}]]
        }
    }
}

# REPORT
file mkdir [file dirname $::env(REPORT)]
set report [open $::env(REPORT) w]
puts $report "Clock trees of $level from extracted parasitics, nominal latency from the clock port in ps. The limits\nare the insertion and the skew over the flip-flops. derated_ps is the latest late arrival less the\nearliest early one.\n"
puts $report [format "%-10s %-5s %6s %8s %8s %8s %8s %5s %8s %8s %6s %5s %s" clock corner flops min_ps max_ps skew_ps derated_ps gates gate_min gate_max limit skew result]
puts $report [join $rows \n]
if {[llength $memory_rows]} {
    puts $report "\nMemory clock pins, and their mean lead on the flip-flops' mean arrival.\n"
    puts $report [format "%-10s %-5s %6s %8s %8s %8s" clock corner pins min_ps max_ps lead_ps]
    puts $report [join $memory_rows \n]
}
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
