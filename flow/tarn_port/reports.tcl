# STAGE REPORTS BY SCENE
# Worst and total negative slack of each path group in each scene, setup and hold, then the clock trees'
# latency and skew, the area and the cells, written to the stage's report folder.
proc slack_table {text} {
    set found {}
    set group ""
    foreach line [split $text \n] {
        if {[regexp {^\S+ group (.+)$} $line -> group]} {
            continue
        }
        if {$group ne "" && [regexp {\s(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((MET|VIOLATED)\)$} $line -> required arrival slack]} {
            lassign [expr {[dict exists $found $group] ? [dict get $found $group] : {none 0.0 0}}] worst total failing
            if {$worst eq "none" || $slack < $worst} {
                set worst $slack
            }
            if {$slack < 0} {
                set total [expr {$total + $slack}]
                incr failing
            }
            dict set found $group [list $worst $total $failing]
        }
    }
    return $found
}

proc report_scenes {stage results scenes} {
    set folder $results/reports
    file mkdir $folder
    set summary [open $folder/$stage.timing.txt w]
    puts $summary [format "%-11s %-12s %10s %10s %7s %10s %10s %7s" scene group setup_ps tns_ps fails hold_ps tns_ps fails]
    foreach scene $scenes {
        set tables {}
        foreach side {max min} {
            set file $folder/$stage.$scene.$side.ends.txt
            report_checks -path_delay $side -scenes $scene -group_path_count 1000000 -endpoint_path_count 1 \
                -format end -digits 1 > $file
            set channel [open $file]
            dict set tables $side [slack_table [read $channel]]
            close $channel
        }
        set groups [lsort -unique [concat [dict keys [dict get $tables max]] [dict keys [dict get $tables min]]]]
        foreach group $groups {
            set row [list $scene [string map {{ } _} $group]]
            foreach side {max min} {
                if {[dict exists $tables $side $group]} {
                    lassign [dict get $tables $side $group] worst total failing
                    lappend row $worst [format %.1f $total] $failing
                } else {
                    lappend row - - -
                }
            }
            puts $summary [format "%-11s %-12s %10s %10s %7s %10s %10s %7s" {*}$row]
        }
    }
    close $summary

    # Clock trees in functional mode; shift mode runs on the same trees from scan_clk.
    set clocks $folder/$stage.clocks.txt
    file delete $clocks
    foreach scene $::clock_scenes {
        foreach clock [all_clocks] {
            report_clock_latency -clock $clock -scenes $scene -digits 1 >> $clocks
            report_clock_skew -setup -clock $clock -scenes $scene -digits 1 >> $clocks
            report_clock_skew -hold -clock $clock -scenes $scene -digits 1 >> $clocks
        }
    }

    report_design_area > $folder/$stage.design.txt
    file delete $folder/$stage.paths.txt
    foreach scene $scenes {
        foreach side {max min} {
            report_checks -path_delay $side -scenes $scene -group_path_count 3 -fields {slew capacitance fanout} \
                -digits 1 >> $folder/$stage.paths.txt
        }
    }
    report_cell_usage -verbose > $folder/$stage.cells.txt
    puts [read [set channel [open $folder/$stage.timing.txt]]][close $channel]
}
