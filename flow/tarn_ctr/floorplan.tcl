set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/settings.tcl
source $flow_dir/tarn_ctr/settings.tcl
set results $::env(RESULTS_DIR)
set view_dir $::env(VIEW_DIR)
set_thread_count $::env(THREADS)

# Nearest multiple of a step, in um.
proc snap {value step} {
    return [expr {round($value / $step) * $step}]
}

# Names of the objects of a query, in bus order.
proc full_names {objects} {
    set names {}
    foreach object $objects {
        lappend names [get_full_name $object]
    }
    return [lsort -dictionary $names]
}

# DESIGN
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $memory_lef
read_lef $view_dir/$partition_master.lef
foreach lib $slow_libs {
    read_liberty $lib
}
read_liberty $memory_lib
read_liberty $view_dir/$partition_master.ss.lib
read_verilog $::env(NETLIST)
link_design $design
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_dont_use $barred_cells

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# SIZES
# The top's own cells are every instance that is not a block. Flip-flops count at the size of the scan
# twins that replace them before placement.
source $flow_dir/common/scan.tcl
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
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
}
set partitions [full_names [get_cells -filter "ref_name == $partition_master"]]
set memories [full_names [get_cells -filter "ref_name == $memory_master"]]
set partition_cell [[ord::get_db] findMaster $partition_master]
set partition_width [expr {[$partition_cell getWidth] / double($dbu)}]
set partition_height [expr {[$partition_cell getHeight] / double($dbu)}]
set memory_cell [[ord::get_db] findMaster $memory_master]
set memory_width [expr {[$memory_cell getWidth] / double($dbu)}]
set memory_height [expr {[$memory_cell getHeight] / double($dbu)}]
puts [format "sizes: %d partitions of %.2f x %.2f um, %d memories of %.2f x %.2f um, %.1f um2 of own cells" \
    [llength $partitions] $partition_width $partition_height [llength $memories] $memory_width $memory_height \
    $cell_area]

# OUTLINE
# The core is a whole number of sites and rows. Its height is the larger of two: the one that leaves the
# top's own cells at the target utilization of the free area (the core less the notch, the partitions
# and the memories, each block grown by its row halo), and the one that gives the strip under the notch
# its planned height.
set sites [expr {int(floor(($die_width - 2 * $core_margin) / $site_width))}]
set core_width [expr {$sites * $site_width}]
set die_width [expr {$core_width + 2 * $core_margin}]
set partition_blocked [expr {($partition_width + 2 * $halo_x) * ($partition_height + 2 * $halo_y)}]
set memory_blocked [expr {($memory_width + 2 * $halo_x) * ($memory_height + 2 * $halo_y)}]
set blocked [expr {$notch_width * $notch_height + [llength $partitions] * $partition_blocked \
    + [llength $memories] * $memory_blocked}]
set area_height [expr {($cell_area * $placement_growth / $target_utilization + $blocked) / $core_width}]
set partition_y [expr {$core_margin + [snap [expr {$buffer_band - $core_margin}] $row_height]}]
set partition_top [expr {$partition_y + $partition_height}]
set strip_height [expr {$partition_top + $notch_strip_height + $notch_height - 2 * $core_margin}]
set rows [expr {int(ceil(max($area_height, $strip_height) / $row_height))}]

# The notch's edges lie on the site and row grid, outward of its planned size. A row more is added
# where that leaves the strip under it short of its planned height.
while 1 {
    set die_height [expr {$rows * $row_height + 2 * $core_margin}]
    set notch_y [expr {$core_margin + floor(($die_height - $notch_height - $core_margin) / $row_height + 1e-6) * $row_height}]
    if {$notch_y - $partition_top >= $notch_strip_height - 1e-6} {
        break
    }
    incr rows
}
set core_height [expr {$rows * $row_height}]
set free_area [expr {$core_width * $core_height - $blocked}]
puts [format "outline: die %.3f x %.3f um, core %d sites by %d rows, set by the %s" $die_width $die_height \
    $sites $rows [expr {$area_height > $strip_height ? "cell area" : "strip under the notch"}]]
puts [format "outline: %.0f um2 free for %.0f um2 of own cells, %.1f%% before placement" $free_area $cell_area \
    [expr {100.0 * $cell_area / $free_area}]]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# NOTCH
# The forwarding engine's corner is closed to cells and to wires on every routing layer.
set notch_x [expr {$core_margin + floor(($die_width - $notch_width - $core_margin) / $site_width + 1e-6) * $site_width}]
set notch [list $notch_x $notch_y $die_width $die_height]
create_blockage -region $notch
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        create_obstruction -region $notch -layer [$layer getName]
    }
}

# Rows that come within a halo of the notch end a halo short of its west edge, so that no rail runs
# along the blockage.
set row_end [expr {round(($notch_x - $halo_x - $core_margin) / $site_width) * round($site_width * $dbu) \
    + round($core_margin * $dbu)}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= round(($notch_y - $halo_y) * $dbu)} {
        continue
    }
    set name [$row getName]
    set row_site [$row getSite]
    lassign [$row getOrigin] row_x row_y
    set orientation [$row getOrient]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $row_site $row_x $row_y $orientation HORIZONTAL \
        [expr {($row_end - $row_x) / [$row_site getWidth]}] [$row_site getWidth]
}

# PARTITIONS
# A row along the south edge, port 0 at the west, with equal channels and equal margins at both ends.
# Each origin is moved by less than one M5 pitch so that the partition's M5 pins fall on the top's M5
# tracks.
set m5 [$tech findLayer $pin_layer_vertical]
set m5_grid [$block findTrackGrid $m5]
lassign [$m5_grid getGridPatternX 0] m5_origin m5_count m5_step
set m5_origin [expr {$m5_origin / double($dbu)}]
set m5_pitch [expr {$m5_step / double($dbu)}]
set pin_x ""
foreach mterm [$partition_cell getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
        set pin_box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
        set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
        break
    }
}

# The column pitch is a whole number of macro grid steps, which hold whole sites and M5 pitches, so
# that every channel keeps its planned width after the shift.
set column_pitch [expr {ceil(($partition_width + $partition_channel) / $macro_grid_x - 1e-6) * $macro_grid_x}]
set row_span [expr {[llength $partitions] * $column_pitch - ($column_pitch - $partition_width)}]
set first_x [snap [expr {($die_width - $row_span) / 2.0}] $site_width]
set shift [expr {fmod($m5_origin - $first_x - $pin_x, $m5_pitch)}]
if {$shift < 0} {
    set shift [expr {$shift + $m5_pitch}]
}
set first_x [expr {$first_x + $shift}]
foreach name $partitions {
    regexp {([0-9]+)$} $name -> port
    set x [expr {round(($first_x + $port * $column_pitch) * $dbu) / double($dbu)}]
    place_macro -macro_name $name -location [list $x $partition_y] -orientation R0 -exact
    set partition_x($port) $x
}

# MEMORIES
# Each port's four memories stand in its column above the pin register band, as two pairs that face a
# logic channel with their pin edges. The west macro of a pair is mirrored so that its pins face east.
# Bank 0 (u_ram_0, u_ram_1) is the west pair and bank 1 the east pair.
# The east macro of a pair stands a whole number of grid steps from the west one, rounded up, so that
# no channel comes out narrower than planned.
set memory_y [snap [expr {$partition_top + $register_band}] $macro_grid_y]
set pair_step [expr {ceil(($memory_width + $memory_channel) / $macro_grid_x - 1e-6) * $macro_grid_x}]
set pair_gap [expr {$column_pitch - 2 * $memory_edge_margin - 2 * $memory_width - 2 * $pair_step}]
set pair_offsets [list $memory_edge_margin [expr {$memory_edge_margin + $pair_step + $memory_width + $pair_gap}]]
set slot_orientations {MY R0 MY R0}
foreach name $memories {
    if {![regexp {u_input_([0-9]+)\..*u_ram_([0-9]+)$} $name -> port slot]} {
        error "memory $name belongs to no input"
    }
    set column_x [expr {$partition_x($port) - ($column_pitch - $partition_width) / 2.0}]
    set x [snap [expr {$column_x + [lindex $pair_offsets [expr {$slot / 2}]]}] $macro_grid_x]
    if {$slot % 2} {
        set x [expr {$x + $pair_step}]
    }
    place_macro -macro_name $name -location [list $x $memory_y] -orientation [lindex $slot_orientations $slot] -exact
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}
if {$memory_y + $memory_height + $halo_y > $notch_y} {
    error "the memory row ends at [expr {$memory_y + $memory_height}] um, in the notch from $notch_y um"
}
puts [format "blocks: partitions at y %.2f to %.2f, memories at y %.2f to %.2f, notch from %.3f, %.3f" \
    $partition_y $partition_top $memory_y [expr {$memory_y + $memory_height}] $notch_x $notch_y]

# TAPS
# Rows are cut around every block, with its halo, before the taps go in.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $halo_x -halo_width_y $halo_y

# PINS
source $flow_dir/tarn_ctr/pins.tcl

# RESULTS
write_db $results/floorplan.odb
write_def $results/floorplan.def
