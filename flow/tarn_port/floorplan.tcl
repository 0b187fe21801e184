set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/settings.tcl
source $flow_dir/tarn_port/settings.tcl
source $flow_dir/common/pins.tcl
set results $::env(RESULTS_DIR)
set_thread_count $::env(THREADS)

# DESIGN
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach lib $slow_libs {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $design
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_dont_use $barred_cells

# OUTLINE
# The outline was frozen at RTL freeze, when the core height put the synthesized cells, grown by what
# placement adds, at the target utilization. The estimate is still worked out and reported, and the
# floorplan check holds the placed utilization to the target. Flip-flops count at the size of the scan
# twins that replace them before placement. Rows and sites are whole, so the die is exact to the site
# grid.
source $flow_dir/common/scan.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_names {}
foreach inst [scan_candidates $block] {
    dict set scan_names [$inst getName] 1
}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $scan_names [$inst getName]]} {
        set master [scan_twin $master]
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set core_width [expr {$die_width - 2 * $core_margin}]
set core_height [expr {$cell_area * $placement_growth / $target_utilization / $core_width}]
set estimated_rows [expr {int(ceil($core_height / $row_height))}]
set rows $outline_rows
set core_height [expr {$rows * $row_height}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "outline: %.1f um2 of cells, %d rows estimated, core %.2f x %.2f um in %d rows, die %.2f x %.2f um" \
    $cell_area $estimated_rows $core_width $core_height $rows $die_width $die_height]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

# PINS
# Pins on the north and south edges sit on the vertical pin layer, spread evenly over their group's
# span and snapped to its tracks.
set tech [ord::get_db_tech]
set layer [$tech findLayer $pin_layer_vertical]
# The grid is the one that the platform's tracks give, whose origin is not the LEF's offset.
lassign [[$block findTrackGrid $layer] getGridPatternX 0] origin lines step
set pitch [expr {$step / double($dbu)}]
set offset [expr {$origin / double($dbu)}]
set pin_width [expr {[$layer getWidth] / double($dbu)}]
set placed {}
foreach group $pin_groups {
    lassign $group edge start end names
    set bterms [expand_pin_names $block $names]
    set count [llength $bterms]
    set spacing [expr {($end - $start) * $die_width / $count}]
    if {$spacing < 2 * $pitch} {
        error "pin group at $edge $start..$end holds $count pins, more than half its tracks"
    }
    for {set index 0} {$index < $count} {incr index} {
        set bterm [lindex $bterms $index]
        set share [expr {$start + ($index + 0.5) * ($end - $start) / $count}]
        set location [edge_pin_location $edge $share $die_width $die_height $pitch $offset $pin_length]
        place_pin -pin_name [$bterm getName] -layer $pin_layer_vertical -location $location \
            -pin_size [list $pin_width $pin_length]
        lappend placed [$bterm getName]
    }
}

# Every signal port must belong to exactly one group.
set placed [lsort $placed]
if {[llength $placed] != [llength [lsort -unique $placed]]} {
    error "a port is named by more than one pin group"
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[lsearch -exact -sorted $placed [$bterm getName]] < 0} {
        error "port [$bterm getName] is in no pin group"
    }
}

# RESULTS
write_db $results/floorplan.odb
write_def $results/floorplan.def
