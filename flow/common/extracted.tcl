# EXTRACTED SESSION
# Loads a routed level at the slow and fast corners with parasitics extracted from its wires. LEVEL is
# tarn_port or tarn_ctr, and RESULTS_DIR holds its final DEF, netlist and SPEF.
set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set level $::env(LEVEL)
set results $::env(RESULTS_DIR)
source $flow_dir/common/settings.tcl
source $flow_dir/$level/settings.tcl
if {[info exists ::env(THREADS)]} {
    set_thread_count $::env(THREADS)
}

# CORNERS
define_corners slow fast
foreach lib $slow_libs {
    read_liberty -corner slow $lib
}
foreach lib $fast_libs {
    read_liberty -corner fast $lib
}

# RISING ARRIVALS
# Early and late arrival in ps at a pin of each clock's rising source edge, whichever way the pin then
# switches, as a dict by clock name. The text of report_arrival is read because the path objects that
# find_timing_paths returns were seen to go stale in this session and crash it. Both levels use it.
proc rising_arrivals {pin corner} {
    if {![info exists ::rising_edges]} {
        set ::rising_edges {}
        foreach clock [all_clocks] {
            dict set ::rising_edges [get_name $clock] [sta::time_sta_ui [lindex [$clock waveform] 0]]
        }
    }
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    set found {}
    foreach line [split $text \n] {
        if {![regexp {^\((\S+) \^\) r (\S+):(\S+) f (\S+):(\S+)} $line -> clock rise_early rise_late fall_early fall_late]} {
            continue
        }
        set early {}
        set late {}
        foreach {min max} [list $rise_early $rise_late $fall_early $fall_late] {
            if {[string is double -strict $min] && [string is double -strict $max]} {
                lappend early $min
                lappend late $max
            }
        }
        if {[llength $early] && [dict exists $::rising_edges $clock]} {
            set edge [dict get $::rising_edges $clock]
            dict set found $clock [list [expr {[tcl::mathfunc::min {*}$early] - $edge}] [expr {[tcl::mathfunc::max {*}$late] - $edge}]]
        }
    }
    return $found
}

# TOP LEVEL
# The top is timed flat: its own netlist and SPEF, and each partition instance with the partition's
# netlist and SPEF under its path.
if {$level eq "tarn_ctr"} {
    set port_results $::env(PORT_DIR)
    foreach file [list $results/final.v $results/final.spef $port_results/final.v $port_results/final.spef] {
        if {![file exists $file]} {
            puts stderr "Error: top not routed yet ($file is missing)"
            exit 1
        }
    }
    read_liberty -corner slow $memory_lib
    read_liberty -corner fast $memory_lib
    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
    read_lef $memory_lef
    read_verilog $port_results/final.v
    read_verilog $results/final.v
    link_design -hier $design
    set ::clock_tree_built 1
    read_sdc $::env(SDC)
    read_spef $results/final.spef
    # The hierarchical link gives each copy after the first a module of its own (tarn_port_u_port_1).
    foreach instance [get_cells -hierarchical -filter "ref_name =~ tarn_port*"] {
        read_spef -path [get_full_name $instance] $port_results/final.spef
    }
    set_propagated_clock [all_clocks]
    return
}

# PARTITION
# The clock trees are built, so the SDC's port budgets are taken from propagated clocks.
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $results/final.def
set ::clock_tree_built 1
read_sdc $::env(SDC)

# PARASITICS
# The rules file has one corner, which serves both. The SPEF goes beside the report, and the scan insertion's
# nets that share a name with their driver (scan_enable_*, scan_lockup_*) lose their inner nodes on the
# way back in (STA-1652). Those carry no clock and no pointer.
source $platform_dir/setRC.tcl
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef_file [file rootname $::env(REPORT)].spef
write_spef $spef_file
read_spef $spef_file
set_propagated_clock [all_clocks]
