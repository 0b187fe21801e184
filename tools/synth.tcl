# ARGUMENTS
# Top, output folder and SDC, then top parameters as NAME=VALUE, black boxes as -blackbox MODULE, reset
# ports as -reset PORT, macro libraries as -lib FILE, and sources.
set top [lindex $argv 0]
set out_dir [lindex $argv 1]
set sdc_file [lindex $argv 2]
set parameters {}
set blackboxes {}
set resets {}
set macro_libs {}
set sources {}
for {set index 3} {$index < [llength $argv]} {incr index} {
    set word [lindex $argv $index]
    if {$word eq "-blackbox"} {
        incr index
        lappend blackboxes [lindex $argv $index]
    } elseif {$word eq "-reset"} {
        incr index
        lappend resets [lindex $argv $index]
    } elseif {$word eq "-lib"} {
        incr index
        lappend macro_libs [lindex $argv $index]
    } elseif {[string match {*=*} $word]} {
        lappend parameters $word
    } else {
        lappend sources $word
    }
}
file mkdir $out_dir

# LIBRARIES
# The kit's files and the barred cells are those of the layout flow. Slow corner only: RVT comes first and
# sets the units and the flip-flops, LVT and SLVT serve the late paths, and their share is counted after
# every run. Macro libraries come last, because the first library sets the units.
source [file join [file dirname [file normalize [info script]]] .. flow common settings.tcl]
read_liberty {*}$slow_libs {*}$macro_libs
read_lef $tech_lef {*}$cell_lefs
source $platform_dir/setRC.tcl
set_dont_use $barred_cells
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# DESIGN
# Registers keep their names and stay even where constant or equal, so that the RTL check at sign-off
# can pair them, and no register holds the complement of its RTL value.
set_thread_count $env(SYNTH_THREADS)
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -rebuild {parities chains}
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 8
if {[llength $resets]} {
    set_reset_inputs $resets
}

set rtl_options [list -top $top]
foreach parameter $parameters {
    lappend rtl_options -parameter $parameter
}
foreach module $blackboxes {
    lappend rtl_options -blackbox $module
}
read_rtl {*}$rtl_options {*}$sources
link_design $top
read_sdc -read_dir /opt/signoff $sdc_file

# SYNTHESIS
synthesize -effort medium
report_results
report_estimate -path_count 3
report_cell_usage -flat
write_netlist $out_dir/synth.v
