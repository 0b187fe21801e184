source [file dirname [file normalize [info script]]]/common/extracted.tcl

# PATHS AT THE REGISTER FILES
# The worst setup at SS and hold at SS and FF into the memories' inputs (the write side) and out of their
# data outputs (the read side), read off flat timing of the routed top.
set memories [get_cells -hierarchical -filter "ref_name == $memory_master"]
set inputs [get_pins -of_objects $memories -filter "direction == input"]
set outputs [get_pins -of_objects $memories -filter "direction == output"]
if {[llength $memories] != 32} {
    puts stderr "Error: [llength $memories] register files found, not 32"
    exit 1
}

proc worst {check corner side} {
    set pins [expr {$side eq "write" ? $::inputs : $::outputs}]
    set option [expr {$side eq "write" ? "-to" : "-through"}]
    with_output_to_variable text [list report_checks -path_delay $check -corner $corner $option $pins -format end -digits 1]
    if {![regexp {\n(\S+) \([^)]*\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)} $text -> endpoint required arrival slack]} {
        puts stderr "Error: no $check path on the $side side at the $corner corner"
        exit 1
    }
    return [list $slack $endpoint]
}

set report [open $::env(REPORT) w]
puts $report "Worst slack in ps at the 32 register files, flat timing of the routed top from extracted parasitics."
puts $report ""
puts $report [format "%-6s %-6s %-6s %9s  %s" side check corner slack_ps endpoint]
foreach {side check corner} {write setup slow read setup slow write hold slow read hold slow write hold fast read hold fast} {
    lassign [worst [expr {$check eq "setup" ? "max" : "min"}] $corner $side] slack endpoint
    puts $report [format "%-6s %-6s %-6s %9.1f  %s" $side $check $corner $slack $endpoint]
}
close $report
