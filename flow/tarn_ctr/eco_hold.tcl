# Shift-mode hold into the partitions, read from flat timing of the routed top before its ECO. The top's
# layout stages see each partition through its functional view, so they cannot see the partition's own
# scan_clk tree in shift mode, and the ECO stage pads the partition pins that this list names.
#
# Environment: CORNER (slow or fast), SDC (the shift-mode constraints), TOP_NETLIST and TOP_SPEF (the
# routed top), PORT_DIR (the partition's final netlist and SPEF), MARGIN (ps), LIST (the output).
#
# Each line of the list gives a partition pin, the delay in ps that its arrival must gain for every path
# through it to keep the margin, the worst slack, and the endpoint of that path. A path that misses the
# margin without entering a partition through one of its pins cannot be padded there: it is listed as a
# comment if it still meets hold, and fails the run if it misses.
set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/settings.tcl
source $flow_dir/tarn_ctr/settings.tcl
set corner $::env(CORNER)
set margin $::env(MARGIN)
set flat_sdc $::env(SDC)
set flat_top_netlist $::env(TOP_NETLIST)
set flat_top_spef $::env(TOP_SPEF)
set flat_port_netlist $::env(PORT_DIR)/final.v
set flat_port_spef $::env(PORT_DIR)/final.spef
source $flow_dir/flat_design.tcl

if {[get_clocks -quiet scan_clk] eq "" || [get_clocks -quiet core_clk] ne ""} {
    puts stderr "Error: $flat_sdc is not the shift mode's constraints"
    exit 1
}

# The partition pin through which a path enters a partition: the partition's hierarchical pin on the net
# that joins the last leaf pin outside the partition to the first inside it.
proc entry_pin {path} {
    set outside ""
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {![regexp {^(u_port_[0-9]+)/} [get_full_name $pin] -> partition]} {
            set outside $pin
            continue
        }
        foreach side [list $pin $outside] {
            if {$side eq ""} {
                continue
            }
            foreach candidate [get_pins -quiet -of_objects [get_nets -of_objects $side]] {
                set name [get_full_name $candidate]
                if {[get_property $candidate is_hierarchical] && [regexp "^$partition/\[^/\]+\$" $name]} {
                    return $name
                }
            }
        }
        return ""
    }
    return ""
}

set paths [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 -endpoint_path_count 8 \
    -unique_paths_to_endpoint]
set need [dict create]
set unpadded {}
set inside {}
foreach path $paths {
    set slack [get_property $path slack]
    set endpoint [get_full_name [get_property $path endpoint]]
    set pin [entry_pin $path]
    if {$pin eq ""} {
        if {$slack < 0} {
            lappend unpadded [format "%s slack %.1f" $endpoint $slack]
        } else {
            lappend inside [format "%s slack %.1f" $endpoint $slack]
        }
        continue
    }
    set extra [expr {$margin - $slack}]
    if {![dict exists $need $pin] || [lindex [dict get $need $pin] 0] < $extra} {
        dict set need $pin [list $extra $slack $endpoint]
    }
}

set channel [open $::env(LIST) w]
puts $channel "# Shift-mode hold at the $corner corner, flat, margin $margin ps: [llength $paths] paths under the margin"
foreach line $inside {
    puts $channel "# not padded, inside the top: $line"
}
foreach pin [lsort -dictionary [dict keys $need]] {
    lassign [dict get $need $pin] extra slack endpoint
    puts $channel [format "%s %.1f %.1f %s" $pin $extra $slack $endpoint]
}
close $channel
puts "shift-mode hold list at $corner: [dict size $need] partition pins from [llength $paths] paths under $margin ps"
if {[llength $unpadded]} {
    puts stderr "Error: [llength $unpadded] paths miss hold without entering a partition:"
    foreach line [lrange $unpadded 0 19] {
        puts stderr "  $line"
    }
    exit 1
}
