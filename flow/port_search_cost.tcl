# Time of one OpenSTA path search from an input port and to an output port of the routed top, at SS in
# shift mode, as sign-off's timing audit makes one for each port before and after the path exceptions.
# It reads sign-off's own layout database and SS parasitics of a whole or --only run (SIGNOFF_OUT), the
# cells' SS views, the register file's view and the partition's slow view, and the mode's SDC, and prints
# the time of each search in ms, first with the shift SDC's port budgets (reference pins at the mean
# clock arrival), then with the same budgets as numbers. This is a measurement, not a check.
set platform_dir $::env(PLATFORM_DIR)
set root [pwd]
source $root/flow/common/settings.tcl
source $root/flow/tarn_ctr/settings.tcl
foreach lib [concat $slow_libs [list $memory_lib $::env(PORT_DIR)/views/${partition_master}_slow.lib]] {
    read_liberty $lib
}
read_db $::env(SIGNOFF_OUT)/layout/final.odb
set spef $::env(SIGNOFF_OUT)/parasitics/SS.spef
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1

set start [clock milliseconds]
source $root/constraints/tarn_ctr.shift.sdc
foreach clock [all_clocks] {
    set_propagated_clock $clock
}
sta::worst_slack_cmd max
puts [format "constraints and first full timing: %.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]

set samples [get_ports $::env(PORTS)]
proc search_times {label} {
    foreach port $::samples {
        set start [clock milliseconds]
        if {[sta::port_direction $port] eq "input"} {
            set ends [find_timing_paths -path_delay min_max -from $port]
        } else {
            set ends [find_timing_paths -path_delay min_max -to $port]
        }
        puts [format "%-10s %-22s %-6s %3d paths %8d ms" $label [get_full_name $port] [sta::port_direction $port] \
            [llength $ends] [expr {[clock milliseconds] - $start}]]
    }
}
search_times reference

# The same budgets as numbers: the clock's mean register arrival added to each input delay and taken from
# each output delay, with no reference pin.
set clock scan_clk
set mean [mean_clock_arrival $clock]
foreach port $samples {
    if {[sta::port_direction $port] eq "input"} {
        set_input_delay -clock $clock -max [expr {$scan_budget + $mean}] $port
        set_input_delay -clock $clock -min $mean $port
    } else {
        set_output_delay -clock $clock -max [expr {$scan_budget - $mean}] $port
        set_output_delay -clock $clock -min [expr {-$mean}] $port
    }
}
sta::worst_slack_cmd max
search_times number
