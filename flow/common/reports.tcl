# STAGE REPORTS
# Worst and total negative setup slack of each clock's path group, the whole design's figures, the worst
# paths, and the area and cells, written to the stage's report folder.
proc report_stage {stage results} {
    set folder $results/reports
    file mkdir $folder
    set summary [open $folder/$stage.timing.txt w]
    puts $summary [format "%-12s %10s %12s %9s" clock worst_ps tns_ps failing]
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set ends $folder/$stage.$name.ends.txt
        report_checks -path_delay max -path_group $name -group_path_count 1000000 -endpoint_path_count 1 \
            -format end -digits 1 > $ends
        set worst ""
        set total 0.0
        set failing 0
        set channel [open $ends]
        while {[gets $channel line] >= 0} {
            if {[regexp {\s(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((MET|VIOLATED)\)$} $line -> required arrival slack]} {
                if {$worst eq "" || $slack < $worst} {
                    set worst $slack
                }
                if {$slack < 0} {
                    set total [expr {$total + $slack}]
                    incr failing
                }
            }
        }
        close $channel
        if {$worst eq ""} {
            set worst none
        }
        puts $summary [format "%-12s %10s %12.1f %9d" $name $worst $total $failing]
    }
    close $summary

    report_wns -digits 1 > $folder/$stage.design.txt
    report_tns -digits 1 >> $folder/$stage.design.txt
    report_worst_slack -min -digits 1 >> $folder/$stage.design.txt
    report_design_area >> $folder/$stage.design.txt
    report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} -digits 1 \
        > $folder/$stage.paths.txt
    report_cell_usage -verbose > $folder/$stage.cells.txt
    puts [read [set channel [open $folder/$stage.timing.txt]]][close $channel]
}
