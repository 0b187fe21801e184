# Flat timing of the routed top with every partition's gate netlist and SPEF in the static timer, one
# corner and one mode a session, so that no clock latency mixes corners. CORNER is slow or fast, SDC the mode's constraints,
# REPORT the summary file. Setup is judged at the slow corner and hold at both.
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/common/settings.tcl
source $flow_dir/tarn_ctr/settings.tcl
set results $::env(RESULTS_DIR)
set port_results $::env(PORT_DIR)
set corner $::env(CORNER)

set flat_sdc $::env(SDC)
set flat_top_netlist $results/final.v
set flat_top_spef $results/final.spef
set flat_port_netlist $port_results/final.v
set flat_port_spef $port_results/final.spef
source $flow_dir/flat_design.tcl

# CHECKS
set checks {min}
if {$corner eq "slow"} {
    set checks {max min}
}
set report [open $::env(REPORT) w]
set failed 0
foreach check $checks {
    with_output_to_variable worst [list report_worst_slack -$check -digits 1]
    with_output_to_variable negative [list report_tns -$check -digits 1]
    if {![regexp {worst slack(?: max| min)?\s+(-?[0-9.]+)} $worst -> slack]
            || ![regexp {tns(?: max| min)?\s+(-?[0-9.]+)} $negative -> total]} {
        puts stderr "Error: slack not read from '$worst' '$negative'"
        exit 1
    }
    set kind [expr {$check eq "max" ? "setup" : "hold"}]
    set verdict [expr {$slack >= 0 ? "pass" : "fail"}]
    if {$slack < 0} {
        set failed 1
    }
    puts $report [format "%-6s %-5s worst %9.1f ps  total %10.1f ps  %s" $corner $kind $slack $total $verdict]
    puts [format "flat timing: %-6s %-5s worst %9.1f ps  total %10.1f ps  %s" $corner $kind $slack $total $verdict]
    report_checks -path_delay $check -group_path_count 3 -format end -digits 1
    report_checks -path_delay $check -digits 1 -fields {slew cap fanout}
}
close $report
if {$failed} {
    puts stderr "Error: flat timing misses at the $corner corner"
    exit 1
}
