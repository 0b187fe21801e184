# The routed top with every partition's gate netlist and SPEF, loaded flat into the static timer for one
# corner and one mode. The caller sets corner (slow or fast), flat_sdc, flat_top_netlist, flat_top_spef,
# flat_port_netlist and flat_port_spef, after sourcing the settings.
foreach file [list $flat_top_netlist $flat_top_spef $flat_port_netlist $flat_port_spef $flat_sdc] {
    if {![file exists $file]} {
        puts stderr "Error: $file is missing"
        exit 1
    }
}

# LIBRARIES
switch $corner {
    slow {set libs $slow_libs}
    fast {set libs $fast_libs}
    default {
        puts stderr "Error: unknown corner $corner"
        exit 1
    }
}
foreach lib $libs {
    read_liberty $lib
}
read_liberty $memory_lib

# DESIGN
read_verilog $flat_port_netlist
read_verilog $flat_top_netlist
link_design $design
set ::clock_tree_built 1
read_sdc $flat_sdc

# PARTITION CROSSINGS
# The top's SDC sees a partition as a block, so the crossings inside each one between its lane clocks
# and core_clk get the bounds of the partition's own SDC here: one core period, and no hold check.
if {[get_clocks -quiet core_clk] ne ""} {
    set core_period [get_property [get_clocks core_clk] period]
    foreach clock [get_clocks -quiet {rx_clk_* tx_clk_*}] {
        set_max_delay $core_period -ignore_clock_latency -from $clock -to [get_clocks core_clk]
        set_false_path -hold -from $clock -to [get_clocks core_clk]
        set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to $clock
        set_false_path -hold -from [get_clocks core_clk] -to $clock
    }
}

# PARTITION ROOT MUXES IN SHIFT MODE
# In shift mode the top's core clock mux selects scan_clk too, so each partition's core_clk pin carries the
# scan clock, where the partition's own shift constraints hold that pin low. Its core root mux was mapped
# to OA222 as (not S + C)(S + F)(C + F), with S the scan mode, C the scan clock and F the functional clock.
# For S = 1 the output is C whatever F does, but the timer traces a clock from F through the last term,
# 170 ps early. The functional inputs of each such mux are disabled here, after the gate's wiring is
# checked against that form.
proc input_source {pin} {
    set starts [get_fanin -to $pin -flat -startpoints_only -trace_arcs all]
    set cells {}
    foreach cell [get_fanin -to $pin -flat -only_cells -trace_arcs all] {
        if {[get_full_name $cell] ne [get_full_name [get_cells -of_objects $pin]] && ![string match tarn_* [get_property $cell ref_name]]} {
            lappend cells [get_property $cell ref_name]
        }
    }
    set inverters [llength [lsearch -all -regexp $cells {^INV}]]
    set others [llength [lsearch -all -inline -not -regexp $cells {^(INV|BUF|HB)}]]
    if {[llength $starts] != 1 || $others} {
        return ""
    }
    return [list [get_full_name [lindex $starts 0]] [expr {$inverters % 2}]]
}

proc leaf_loads {net} {
    set loads {}
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin direction] eq "input" && ![get_property $pin is_hierarchical]} {
            lappend loads $pin
        }
    }
    return $loads
}

if {[get_clocks -quiet core_clk] eq "" && [get_clocks -quiet scan_clk] ne ""} {
    set disabled 0
    foreach instance [get_cells -hierarchical -filter "ref_name =~ tarn_port*"] {
        set partition [get_full_name $instance]
        set functional {}
        set pending [list [get_nets $partition/core_clk]]
        while {[llength $pending]} {
            set pending [lassign $pending net]
            foreach pin [leaf_loads $net] {
                set cell [get_cells -of_objects $pin]
                if {[regexp {^(BUF|HB)} [get_property $cell ref_name]]} {
                    lappend pending [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
                } else {
                    lappend functional $pin
                }
            }
        }
        set functional_names [lmap pin $functional {get_full_name $pin}]
        set muxes [lsort -unique [lmap pin $functional {get_full_name [get_cells -of_objects $pin]}]]
        if {[llength $muxes] != 1 || ![string match OA222* [get_property [get_cells [lindex $muxes 0]] ref_name]]} {
            puts stderr "Error: $partition core_clk reaches [join $muxes], not one OA222 root mux"
            exit 1
        }
        set mux [lindex $muxes 0]
        set terms {}
        set clock_nets {}
        foreach {first second} {A1 A2 B1 B2 C1 C2} {
            set term {}
            foreach name [list $first $second] {
                set pin [get_pins $mux/$name]
                if {[get_full_name $pin] in $functional_names} {
                    lappend term F
                } else {
                    lassign [input_source $pin] source inverted
                    if {$source eq "scan_mode"} {
                        lappend term [expr {$inverted ? "nS" : "S"}]
                    } elseif {$source eq "scan_clk" && !$inverted} {
                        lappend term C
                        lappend clock_nets [get_full_name [get_nets -of_objects $pin]]
                    } else {
                        lappend term ?
                    }
                }
            }
            lappend terms [join [lsort $term] +]
        }
        if {[lsort $terms] ne {C+F C+nS F+S} || [llength [lsort -unique $clock_nets]] != 1} {
            puts stderr "Error: root mux $mux is ([join $terms {)(}]), not (nS+C)(S+F)(C+F) on one clock net"
            exit 1
        }
        set_disable_timing $functional
        incr disabled [llength $functional]
    }
    puts "shift mode: functional clock inputs of 8 partition root muxes disabled ($disabled pins)"
}

# PARASITICS
# Each partition copy's SPEF is read under its instance path.
read_spef $flat_top_spef
set copies 0
foreach instance [get_cells -hierarchical -filter "ref_name =~ tarn_port*"] {
    read_spef -path [get_full_name $instance] $flat_port_spef
    incr copies
}
if {$copies != 8} {
    puts stderr "Error: $copies partition copies found, not 8"
    exit 1
}
set_propagated_clock [all_clocks]

