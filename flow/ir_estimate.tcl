set flow_dir [file dirname [file normalize [info script]]]
set level $::env(LEVEL)
source $flow_dir/common/settings.tcl
source $flow_dir/$level/settings.tcl
set_thread_count $::env(THREADS)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir

# TYPICAL CORNER
# Static drop is judged at the typical corner, 0.7 V in ASAP7.
set supply_voltage 0.7
foreach vt {RVT LVT SLVT} {
    foreach lib [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${vt}_TT_nldm_*.lib*] {
        read_liberty $lib
    }
}

# LAYOUT
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
if {$level eq "tarn_ctr"} {
    read_liberty $memory_lib
    read_liberty $::env(PORT_LIB)
    read_lef $memory_lef
    read_lef $::env(VIEW_DIR)/$partition_master.lef
}
read_def $::env(DEF)

# PARASITICS
# The platform leaves M8 and M9 without resistance, and sign-off takes 0.01 for both.
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01
read_sdc $::env(SDC)
if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
} else {
    estimate_parasitics -placement
}

# ACTIVITY
# No workload activity yet: every net toggles in 20% of the cycles of its clock, clocks twice a cycle.
set toggle_rate 0.2
set_power_activity -global -activity $toggle_rate
set_power_activity -input -activity $toggle_rate
with_output_to_variable power_report {report_power}
puts $power_report

# The top draws each partition's figure from this file.
if {$level eq "tarn_port"} {
    regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $power_report -> total_power
    set file [open $out_dir/power_mw w]
    puts $file [format %.1f [expr {$total_power * 1000}]]
    close $file
}

# MACROS
# Each register file draws the specification's 3 mW whatever its Liberty says, and each partition
# the figure of its own estimate, in mW.
if {$level eq "tarn_ctr"} {
    set memory_power 0.003
    foreach instance [get_cells -filter "ref_name == $memory_master"] {
        set_pdnsim_inst_power -inst [get_full_name $instance] -power $memory_power
    }
    set partition_power [expr {$::env(PARTITION_MW) / 1000.0}]
    foreach instance [get_cells -filter "ref_name == $partition_master"] {
        set_pdnsim_inst_power -inst [get_full_name $instance] -power $partition_power
    }
    puts [format "memories %d x %.1f mW, partitions %d x %.1f mW" \
        [llength [get_cells -filter "ref_name == $memory_master"]] [expr {$memory_power * 1000}] \
        [llength [get_cells -filter "ref_name == $partition_master"]] $::env(PARTITION_MW)]
}

# SOURCES
# A partition is fed over its block pins, the M5 straps. The top is fed at the bump points of its
# sign-off configuration, each a square the width of an M9 strap.
proc bump_file {net_name} {
    set file [open $::env(BUMPS)]
    set text [read $file]
    close $file
    if {![regexp "sources\\.$net_name = \\\[(.*?)\n\\\]" $text -> body]} {
        error "no sources.$net_name in $::env(BUMPS)"
    }
    set name $::out_dir/$net_name.vsrc
    set file [open $name w]
    set voltage [expr {$net_name eq "VDD" ? $::supply_voltage : 0.0}]
    set count 0
    foreach {-> x y} [regexp -all -inline {\["M9", ([0-9.]+), ([0-9.]+)\]} $body] {
        puts $file "$x,$y,$::m9_strap_width,$voltage"
        incr count
    }
    close $file
    puts "$net_name fed at $count points"
    return $name
}

# ANALYSIS
set_pdnsim_net_voltage -net VDD -voltage $supply_voltage
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net_name {VDD VSS} {
    set options [list -net $net_name -voltage_file $out_dir/$net_name.voltage.csv -error_file $out_dir/$net_name.errors.txt]
    if {$level eq "tarn_ctr"} {
        lappend options -vsrc [bump_file $net_name]
    }
    analyze_power_grid {*}$options
}
