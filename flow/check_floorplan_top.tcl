set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/common/settings.tcl
source $flow_dir/tarn_ctr/settings.tcl
source $flow_dir/common/pins.tcl

set failures 0
proc verdict {name ok text} {
    puts [format "%-6s %-14s %s" [expr {$ok ? "pass" : "FAIL"}] $name $text]
    if {!$ok} {
        incr ::failures
    }
}

# Box of a database rectangle in um, optionally grown on every side.
proc box_um {rect {grow_x 0.0} {grow_y 0.0}} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {[$rect xMin] / double($dbu) - $grow_x}] [expr {[$rect yMin] / double($dbu) - $grow_y}] \
        [expr {[$rect xMax] / double($dbu) + $grow_x}] [expr {[$rect yMax] / double($dbu) + $grow_y}]]
}

# The first few items of a list, or "none".
proc listing {items} {
    if {![llength $items]} {
        return none
    }
    set shown [join [lrange $items 0 4] ", "]
    if {[llength $items] > 5} {
        append shown " and [expr {[llength $items] - 5}] more"
    }
    return $shown
}

proc overlaps {first second} {
    lassign $first x0 y0 x1 y1
    lassign $second u0 v0 u1 v1
    return [expr {$x0 < $u1 - 0.0005 && $x1 > $u0 + 0.0005 && $y0 < $v1 - 0.0005 && $y1 > $v0 + 0.0005}]
}

# INPUTS
set limits_file [file join $flow_dir .. signoff tarn_ctr.limits.toml]
set inputs [list $::env(DEF) $::env(PORT_LEF) $memory_lef $tech_lef {*}$cell_lefs $limits_file]
foreach input $inputs {
    if {![file readable $input]} {
        verdict inputs 0 "cannot read $input"
        puts "floorplan check: input missing"
        exit 1
    }
}

# DESIGN
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $memory_lef
read_lef $::env(PORT_LEF)
read_def $::env(DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_w [expr {[$die dx] / double($dbu)}]
set die_h [expr {[$die dy] / double($dbu)}]
set core_box [box_um $core]

set partition_cell [[ord::get_db] findMaster $partition_master]
set partition_width [expr {[$partition_cell getWidth] / double($dbu)}]
set partition_height [expr {[$partition_cell getHeight] / double($dbu)}]
set partitions {}
set memories {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $partition_master} {
        lappend partitions $inst
    } elseif {$master eq $memory_master} {
        lappend memories $inst
    }
}
set partitions [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $partitions]
if {![llength $partitions] || ![llength $memories]} {
    verdict inputs 0 "[llength $partitions] partitions and [llength $memories] memories in $::env(DEF)"
    puts "floorplan check: input missing"
    exit 1
}

# OUTLINE
# The floorplan rounds the core down to whole sites, so the die may be up to one site narrower than the
# width in the settings.
set sites [expr {int(floor(($die_width - 2 * $core_margin) / $site_width))}]
set site_die_width [expr {$sites * $site_width + 2 * $core_margin}]
set partition_top [expr {[[[lindex $partitions 0] getBBox] yMax] / double($dbu)}]
set strip_height [expr {$partition_top + $notch_strip_height + $notch_height}]
set margins_ok [expr {abs([lindex $core_box 0] - $core_margin) < 0.001 && abs([lindex $core_box 1] - $core_margin) < 0.001
    && abs($die_w - [lindex $core_box 2] - $core_margin) < 0.001 && abs($die_h - [lindex $core_box 3] - $core_margin) < 0.001}]
verdict outline [expr {abs($die_w - $site_die_width) < 0.001 && $die_h >= $strip_height - 0.0005 && $margins_ok}] \
    [format "die %.3f x %.3f um, width %.3f um in the settings (%.3f um in %d sites), strip needs %.3f um, core margin %s" \
        $die_w $die_h $die_width $site_die_width $sites $strip_height [expr {$margins_ok ? "$core_margin um" : "wrong"}]]

# NOTCH
# Its edges lie on the site and row grids, so width and height may each be up to one step over the plan,
# never under it. The strip under it must keep at least its planned height.
set notch_box ""
foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$area xMax] == [$die xMax] && [$area yMax] == [$die yMax]} {
        set notch_box [box_um $area]
    }
}
if {$notch_box eq ""} {
    verdict notch 0 "no placement blockage at the north-east corner"
    set notch_box [list [expr {$die_w - $notch_width}] [expr {$die_h - $notch_height}] $die_w $die_h]
} else {
    lassign $notch_box found_x found_y
    set found_w [expr {$die_w - $found_x}]
    set found_h [expr {$die_h - $found_y}]
    set under [expr {$found_y - $partition_top}]
    verdict notch [expr {$found_w >= $notch_width - 0.0005 && $found_w <= $notch_width + $site_width + 0.0005
            && $found_h >= $notch_height - 0.0005 && $found_h <= $notch_height + $row_height + 0.0005
            && $under >= $notch_strip_height - 0.0005}] \
        [format "%.3f x %.3f um from %.3f, %.3f, %.0f x %.0f um in the settings, strip under it %.3f um, at least %.3f um" \
            $found_w $found_h $found_x $found_y $notch_width $notch_height $under $notch_strip_height]
}
lassign $notch_box notch_x notch_y

# PLACEMENT
set unplaced 0
set outside 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        incr unplaced
        continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        incr outside
    }
}
verdict placed [expr {$unplaced == 0 && $outside == 0}] \
    "$unplaced of [llength [$block getInsts]] instances unplaced, $outside outside the core"

# KEEP-OUTS
# Blocks are binned by 20 um of x, so that each cell is held only against the blocks near it.
set bin 20.0
set keepouts {}
foreach inst [concat $partitions $memories] {
    set grown [box_um [$inst getBBox] $halo_x $halo_y]
    set kind [expr {[[$inst getMaster] getName] eq $partition_master ? "partition" : "memory"}]
    for {set column [expr {int(floor([lindex $grown 0] / $bin))}]} {$column <= int(floor([lindex $grown 2] / $bin))} {incr column} {
        dict lappend keepouts $column [list $kind $grown]
    }
}
set blockage_boxes {}
foreach blockage [$block getBlockages] {
    lappend blockage_boxes [box_um [$blockage getBBox]]
}
set hits [dict create partition 0 memory 0 blockage 0]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_ANTENNACELL}} {
        continue
    }
    set box [box_um [$inst getBBox]]
    set cell_area [expr {$cell_area + ([lindex $box 2] - [lindex $box 0]) * ([lindex $box 3] - [lindex $box 1])}]
    set found {}
    for {set column [expr {int(floor([lindex $box 0] / $bin))}]} {$column <= int(floor([lindex $box 2] / $bin))} {incr column} {
        if {![dict exists $keepouts $column]} {
            continue
        }
        foreach keepout [dict get $keepouts $column] {
            if {[overlaps $box [lindex $keepout 1]]} {
                dict set found [lindex $keepout 0] 1
            }
        }
    }
    foreach area $blockage_boxes {
        if {[overlaps $box $area]} {
            dict set found blockage 1
        }
    }
    foreach kind [dict keys $found] {
        dict incr hits $kind
    }
}
verdict keep-outs [expr {[dict get $hits partition] == 0 && [dict get $hits memory] == 0 && [dict get $hits blockage] == 0}] \
    [format "cells over a partition %d, over a memory %d (halo %.2f x %.2f um each), over the notch or another blockage %d" \
        [dict get $hits partition] [dict get $hits memory] $halo_x $halo_y [dict get $hits blockage]]

# UTILIZATION
# Placement adds buffers beyond the planned growth, so the placed figure may pass the target by as much as
# the global placement density leaves. It may only fall short when the strip under the notch, not the
# cell area, sets the height.
set utilization_tolerance [expr {$place_density - $target_utilization}]
lassign $core_box core_x0 core_y0 core_x1 core_y1
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set blocked [expr {(min([lindex $notch_box 2], $core_x1) - max([lindex $notch_box 0], $core_x0))
    * (min([lindex $notch_box 3], $core_y1) - max([lindex $notch_box 1], $core_y0))}]
foreach inst [concat $partitions $memories] {
    lassign [box_um [$inst getBBox] $halo_x $halo_y] x0 y0 x1 y1
    set blocked [expr {$blocked + ($x1 - $x0) * ($y1 - $y0)}]
}
set free_area [expr {$core_area - $blocked}]
set utilization [expr {$cell_area / $free_area}]
set strip_rows [expr {int(ceil(($strip_height - 2 * $core_margin) / $row_height - 0.001))}]
set rows [expr {round(($core_y1 - $core_y0) / $row_height)}]
set set_by_strip [expr {$rows <= $strip_rows}]
verdict utilization [expr {$utilization <= $target_utilization + $utilization_tolerance
        && ($set_by_strip || $utilization >= $target_utilization - $utilization_tolerance)}] \
    [format "%.1f%% (%.0f um2 of cells in %.0f um2 free), target %.0f%% +- %.0f, height set by the %s (%d rows, strip %d)" \
        [expr {100 * $utilization}] $cell_area $free_area [expr {100 * $target_utilization}] \
        [expr {100 * $utilization_tolerance}] [expr {$set_by_strip ? "strip under the notch" : "cell area"}] $rows $strip_rows]

# PARTITION ROW
set row_y [expr {[[[lindex $partitions 0] getBBox] yMin] / double($dbu)}]
set order {}
set row_ok 1
foreach inst $partitions {
    if {[expr {[[$inst getBBox] yMin] / double($dbu)}] != $row_y || [$inst getOrient] ne "R0"} {
        set row_ok 0
    }
    regexp {([0-9]+)$} [$inst getName] -> port
    lappend order $port
}
set in_order [expr {$order eq [lsort -integer $order]}]
verdict partition-row [expr {[llength $partitions] == 8 && $row_ok && $in_order && abs($row_y - $buffer_band) < $row_height}] \
    [format "%d partitions, %s at y %.3f um, buffer band %.1f um, west to east ports %s" [llength $partitions] \
        [expr {$row_ok ? "one row in R0" : "not one row in R0"}] $row_y $buffer_band [join $order]]

# PARTITION CHANNELS
set gaps {}
set narrow {}
for {set index 1} {$index < [llength $partitions]} {incr index} {
    set west [lindex $partitions [expr {$index - 1}]]
    set east [lindex $partitions $index]
    set gap [expr {([[$east getBBox] xMin] - [[$west getBBox] xMax]) / double($dbu)}]
    lappend gaps $gap
    if {$gap < $partition_channel - 0.0005} {
        lappend narrow [format "%s-%s %.3f" [$west getName] [$east getName] $gap]
    }
}
verdict partition-gap [expr {[llength $gaps] == [llength $partitions] - 1 && ![llength $narrow]}] \
    [format "%d gaps of %.3f to %.3f um, at least %.1f um, narrower: %s" [llength $gaps] \
        [tcl::mathfunc::min {*}$gaps] [tcl::mathfunc::max {*}$gaps] $partition_channel [listing $narrow]]

# REGISTER BAND
set memory_rows {}
foreach inst $memories {
    dict set memory_rows [expr {[[$inst getBBox] yMin] / double($dbu)}] 1
}
set memory_y [lindex [dict keys $memory_rows] 0]
set memory_top [expr {$memory_y + [[[lindex $memories 0] getMaster] getHeight] / double($dbu)}]
verdict register-band [expr {[dict size $memory_rows] == 1 && $memory_y - $partition_top >= $register_band - 0.0005
        && $memory_top + $halo_y <= [lindex $notch_box 1] + 0.0005}] \
    [format "%d memories in %d row, %.3f um above the partitions, at least %.1f um, top %.3f um under the notch at %.3f um" \
        [llength $memories] [dict size $memory_rows] [expr {$memory_y - $partition_top}] $register_band \
        $memory_top [lindex $notch_box 1]]

# MEMORY PAIRS
# Bank 0 of an input is u_ram_0 and u_ram_1, bank 1 is u_ram_2 and u_ram_3. The pin edge is the macro
# edge that all its signal pins touch.
set pairs {}
set pin_edges {}
set pin_layers {}
foreach inst $memories {
    if {![regexp {u_input_([0-9]+)\..*u_ram_([0-9]+)$} [$inst getName] -> port slot]} {
        verdict memory-pins 0 "memory [$inst getName] belongs to no input"
        continue
    }
    dict lappend pairs "u_input_$port bank [expr {$slot / 2}]" $inst
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set edges {}
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ne "SIGNAL"} {
            continue
        }
        lassign [box_um [$iterm getBBox]] p0 q0 p1 q1
        if {$p0 <= $x0 + 0.001} {
            dict set edges west 1
        } elseif {$p1 >= $x1 - 0.001} {
            dict set edges east 1
        } else {
            dict set edges inside 1
        }
        foreach mpin [$mterm getMPins] {
            foreach shape [$mpin getGeometry] {
                dict set pin_layers [[$shape getTechLayer] getName] 1
            }
        }
    }
    dict set pin_edges [$inst getName] [expr {[dict size $edges] == 1 ? [lindex [dict keys $edges] 0] : "mixed"}]
}
set channels {}
set narrow {}
set facing_away {}
dict for {pair members} $pairs {
    if {[llength $members] != 2} {
        lappend facing_away "$pair has [llength $members] memories"
        continue
    }
    lassign [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $members] west east
    set channel [expr {([[$east getBBox] xMin] - [[$west getBBox] xMax]) / double($dbu)}]
    lappend channels $channel
    if {$channel < $memory_channel - 0.0005} {
        lappend narrow [format "%s %.3f" $pair $channel]
    }
    if {[dict get $pin_edges [$west getName]] ne "east" || [dict get $pin_edges [$east getName]] ne "west"} {
        lappend facing_away "$pair ([dict get $pin_edges [$west getName]], [dict get $pin_edges [$east getName]])"
    }
}
verdict memory-channel [expr {[llength $channels] == [llength $memories] / 2 && ![llength $narrow]}] \
    [format "%d pairs, channels %.3f to %.3f um, at least %.1f um, narrower: %s" [llength $channels] \
        [tcl::mathfunc::min {*}$channels] [tcl::mathfunc::max {*}$channels] $memory_channel [listing $narrow]]
verdict memory-pins [expr {[llength $memories] == 4 * [llength $partitions] && ![llength $facing_away] && [dict keys $pin_layers] eq $pin_layer_horizontal}] \
    "[llength $memories] memories, pins on [join [dict keys $pin_layers]], pin edges not facing their pair's channel: [listing $facing_away]"

# MACRO GRID
set grid_x [expr {round($macro_grid_x * $dbu)}]
set grid_y [expr {round($macro_grid_y * $dbu)}]
set off_grid {}
foreach inst $memories {
    lassign [$inst getLocation] x y
    if {$x % $grid_x || $y % $grid_y} {
        lappend off_grid [format "%s (%.3f, %.3f)" [$inst getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
}
verdict macro-grid [expr {![llength $off_grid]}] \
    "[llength $memories] memory origins checked on the $macro_grid_x x $macro_grid_y um grid, off it: [listing $off_grid]"

# PIN SIDES
# The expected edge and span of every port follow the pin script's groups, with one track of slack at
# either end of a span.
set buses {}
foreach bterm [$block getBTerms] {
    if {[regexp {^(.*)\[([0-9]+)\]$} [$bterm getName] -> bus index]} {
        dict lappend buses $bus $index
    }
}

# Bits of a bus that belong to one of a number of equal slices.
proc slice_names {bus part parts} {
    set bits [lsort -integer [dict get $::buses $bus]]
    set size [expr {[llength $bits] / $parts}]
    set names {}
    foreach bit [lrange $bits [expr {$part * $size}] [expr {($part + 1) * $size - 1}]] {
        lappend names "$bus\[$bit\]"
    }
    return $names
}

set expected {}
set doubled {}
proc expect {names side start end} {
    foreach name $names {
        if {[dict exists $::expected $name]} {
            lappend ::doubled $name
        }
        dict set ::expected $name [list $side $start $end]
    }
}

set port_count [llength $partitions]
foreach inst $partitions {
    regexp {([0-9]+)$} [$inst getName] -> port
    set partition_x($port) [expr {[[$inst getBBox] xMin] / double($dbu)}]
}
foreach bus {rx_clk rx_block rx_header rx_rst_n tx_clk tx_block tx_header tx_rst_n} {
    for {set port 0} {$port < $port_count} {incr port} {
        expect [slice_names $bus $port $port_count] south $partition_x($port) [expr {$partition_x($port) + $partition_width}]
    }
}
foreach bus {scan_in scan_out} {
    for {set port 0} {$port < $port_count} {incr port} {
        expect [slice_names $bus $port [expr {$port_count + 1}]] south $partition_x($port) \
            [expr {$partition_x($port) + $partition_width}]
    }
}
set west_port [expr {$port_count / 2 - 1}]
expect core_clk south [expr {$partition_x($west_port) + $partition_width}] $partition_x([expr {$west_port + 1}])

set lookup_buses {fe_req_valid fe_req_dlid fe_rsp_valid fe_rsp_port}
set lookup_x [expr {$notch_x - $halo_x - $lookup_pin_span}]
foreach bus $lookup_buses {
    for {set port 0} {$port < $port_count - 1} {incr port} {
        expect [slice_names $bus $port $port_count] north $lookup_x [expr {$notch_x - $halo_x}]
    }
    expect [slice_names $bus [expr {$port_count - 1}] $port_count] east \
        [expr {$notch_y - $halo_y - $lookup_pin_span}] [expr {$notch_y - $halo_y}]
}

set column_pitch [expr {$partition_x(1) - $partition_x(0)}]
set shared_first [expr {$port_count - 3}]
set shared_start [expr {$partition_x($shared_first) - $partition_channel / 2.0}]
set shared_span [expr {($lookup_x - $shared_start) / 3.0}]
foreach bus [dict keys $buses cs_*] {
    for {set port 0} {$port < $port_count} {incr port} {
        if {$port < $shared_first} {
            set start [expr {$partition_x($port) - $partition_channel / 2.0}]
            set end [expr {$start + $column_pitch}]
        } else {
            set start [expr {$shared_start + ($port - $shared_first) * $shared_span}]
            set end [expr {$start + $shared_span}]
        }
        expect [slice_names $bus $port $port_count] north $start $end
    }
}

set west_names {hclk hresetn core_rst_n scan_clk scan_mode scan_en}
foreach bterm [$block getBTerms] {
    if {[string match ahb_* [$bterm getName]]} {
        lappend west_names [$bterm getName]
    }
}
foreach bus {scan_in scan_out} {
    lappend west_names {*}[slice_names $bus $port_count [expr {$port_count + 1}]]
}
expect $west_names west $partition_top $die_h

set pitch_x [expr {[[$tech findLayer $pin_layer_vertical] getPitchX] / double($dbu)}]
set pitch_y [expr {[[$tech findLayer $pin_layer_horizontal] getPitchY] / double($dbu)}]
set misplaced {}
set ungrouped {}
set checked 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {![dict exists $expected $name]} {
        lappend ungrouped $name
        continue
    }
    incr checked
    lassign [dict get $expected $name] side start end
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set found [pin_edge $bterm $die_w $die_h]
    if {$side in {south north}} {
        set along [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set slack $pitch_x
    } else {
        set along [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set slack $pitch_y
    }
    if {$found ne $side || $along < $start - $slack || $along > $end + $slack} {
        lappend misplaced [format "%s (%s at %.3f, %.3f um, wants %s from %.3f to %.3f um)" $name $found \
            [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
            $side $start $end]
    }
}
verdict pin-sides [expr {$checked > 0 && ![llength $misplaced] && ![llength $ungrouped] && ![llength $doubled]}] \
    "$checked ports checked, [llength $misplaced] misplaced: [listing $misplaced], in no group: [listing $ungrouped], in two groups: [listing $doubled]"

# ROUTING LAYERS
# Signal pins of the top and of its blocks must all lie at or below the flow's highest routing layer.
set limits [open $limits_file]
set allowed ""
regexp {top_layer\s*=\s*"([^"]+)"} [read $limits] -> allowed
close $limits
set allowed_layer [$tech findLayer $allowed]
set max_layer [$tech findLayer $max_routing_layer]
set min_layer [$tech findLayer $min_routing_layer]
if {$allowed_layer eq "NULL" || $max_layer eq "NULL" || $min_layer eq "NULL"} {
    verdict layers 0 "top_layer '$allowed' in the limits or a flow layer ($min_routing_layer, $max_routing_layer) is unknown"
} else {
    set max_level [$max_layer getRoutingLevel]
    set high_pins {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getRoutingLevel] > $max_level} {
                    lappend high_pins "[$bterm getName] on [[$box getTechLayer] getName]"
                }
            }
        }
    }
    foreach master [list $partition_cell [[ord::get_db] findMaster $memory_master]] {
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] in {POWER GROUND}} {
                continue
            }
            foreach mpin [$mterm getMPins] {
                foreach shape [$mpin getGeometry] {
                    set layer [$shape getTechLayer]
                    if {$layer ne "NULL" && [$layer getRoutingLevel] > $max_level} {
                        lappend high_pins "[$master getName]/[$mterm getName] on [$layer getName]"
                    }
                }
            }
        }
    }
    set pin_levels_ok [expr {[[$tech findLayer $pin_layer_vertical] getRoutingLevel] <= $max_level
        && [[$tech findLayer $pin_layer_horizontal] getRoutingLevel] <= $max_level}]
    verdict layers [expr {$max_level <= [$allowed_layer getRoutingLevel] && [$min_layer getRoutingLevel] <= $max_level
            && $pin_levels_ok && ![llength $high_pins]}] \
        "flow routes $min_routing_layer to $max_routing_layer, limits allow up to $allowed, pins on $pin_layer_horizontal and $pin_layer_vertical, signal pins above: [listing [lsort -unique $high_pins]]"
}

if {$failures} {
    puts "floorplan check: $failures failed"
    exit 1
}
puts "floorplan check: all passed"
