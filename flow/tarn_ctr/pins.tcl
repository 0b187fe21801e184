# Sourced by the floorplan, with the blocks placed.

# Track origin and pitch of a layer across its direction, in um.
proc track_pattern {block layer_name} {
    set dbu [$block getDbUnitsPerMicron]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    if {[$layer getDirection] eq "VERTICAL"} {
        lassign [$grid getGridPatternX 0] origin count step
    } else {
        lassign [$grid getGridPatternY 0] origin count step
    }
    return [list [expr {$origin / double($dbu)}] [expr {$step / double($dbu)}]]
}

# Places ports evenly from start to end along an edge line at the given coordinate. The side names the
# edge that the pin touches: a pin on a south edge reaches up from it, a pin on a north edge down.
proc place_pin_run {block names side edge start end layer_name} {
    global pin_length pin_min_spacing placed_pins
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set width [expr {[$layer getWidth] / double([$block getDbUnitsPerMicron])}]
    lassign [track_pattern $block $layer_name] origin pitch
    set count [llength $names]
    if {$count == 0} {
        return
    }
    set spacing [expr {($end - $start) / $count}]
    if {$spacing < $pin_min_spacing * $pitch} {
        error "$count pins on the $side edge from $start to $end um are closer than $pin_min_spacing tracks"
    }
    for {set index 0} {$index < $count} {incr index} {
        set along [expr {$start + ($index + 0.5) * $spacing}]
        set along [expr {$origin + round(($along - $origin) / $pitch) * $pitch}]
        switch $side {
            south {set location [list $along [expr {$edge + $pin_length / 2.0}]]}
            north {set location [list $along [expr {$edge - $pin_length / 2.0}]]}
            west {set location [list [expr {$edge + $pin_length / 2.0}] $along]}
            east {set location [list [expr {$edge - $pin_length / 2.0}] $along]}
        }
        set size [expr {$side in {south north} ? [list $width $pin_length] : [list $pin_length $width]}]
        place_pin -pin_name [lindex $names $index] -layer $layer_name -location $location -pin_size $size
        lappend placed_pins [lindex $names $index]
    }
}

# Ports whose names match a pattern, in bus order.
proc port_names {pattern} {
    return [full_names [get_ports $pattern]]
}

# Bits of a bus that belong to one port, where every port owns an equal slice.
proc port_slice {bus port ports} {
    set bits [port_names "$bus\[*\]"]
    set slice [expr {[llength $bits] / $ports}]
    set names {}
    for {set bit [expr {$port * $slice}]} {$bit < ($port + 1) * $slice} {incr bit} {
        lappend names "$bus\[$bit\]"
    }
    return $names
}

set port_count [llength $partitions]
set placed_pins {}

# PHY AND PARTITION SCAN
# Every port that reaches only a pin on a partition's south edge lies right under that pin, so that its
# wire and port buffer go straight up through the buffer band.
foreach pattern {rx_clk* rx_block* rx_header* rx_rst_n* tx_clk* tx_block* tx_header* tx_rst_n* scan_in* scan_out*} {
    foreach port [get_ports $pattern] {
        set bterm [$block findBTerm [get_full_name $port]]
        set net [$bterm getNet]
        set iterms [$net getITerms]
        if {[llength $iterms] != 1} {
            continue
        }
        set iterm [lindex $iterms 0]
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] ne $partition_master} {
            continue
        }
        set box [$iterm getBBox]
        if {[$box yMin] > round($partition_y * $dbu) + 1} {
            continue
        }
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set width [expr {[$m5 getWidth] / double($dbu)}]
        place_pin -pin_name [$bterm getName] -layer $pin_layer_vertical \
            -location [list $x [expr {$pin_length / 2.0}]] -pin_size [list $width $pin_length]
        lappend placed_pins [$bterm getName]
    }
}

# CORE CLOCK
# In the middle of the channel between partitions 3 and 4, where the trunk rises into the strip.
set west_port [expr {$port_count / 2 - 1}]
place_pin_run $block core_clk south 0 [expr {$partition_x($west_port) + $partition_width}] \
    $partition_x([expr {$west_port + 1}]) $pin_layer_vertical

# FORWARDING ENGINE
# Pins must lie on the die's edge, and the notch is part of the die's box, so the lookup pins sit next to
# the notch, one row halo away from its blockage: those of ports 0 to 6 on the north edge west of it, those
# of port 7 on the east edge under it.
set lookup_buses {fe_req_valid fe_req_dlid fe_rsp_valid fe_rsp_port}
set north_names {}
for {set port 0} {$port < $port_count - 1} {incr port} {
    foreach bus $lookup_buses {
        lappend north_names {*}[port_slice $bus $port $port_count]
    }
}
set lookup_x [expr {$notch_x - $halo_x - $lookup_pin_span}]
place_pin_run $block $north_names north $die_height $lookup_x [expr {$notch_x - $halo_x}] $pin_layer_vertical
set east_names {}
foreach bus $lookup_buses {
    lappend east_names {*}[port_slice $bus [expr {$port_count - 1}] $port_count]
}
place_pin_run $block [lreverse $east_names] east $die_width [expr {$notch_y - $halo_y - $lookup_pin_span}] \
    [expr {$notch_y - $halo_y}] $pin_layer_horizontal

# CENTRAL LINKS
# Above each port's column, up link then down link. Port 7's column lies under the notch, so the last
# three ports share the north edge from column 5 to the lookup pins.
set central_buses {cs_up_valid cs_up_sop cs_up_eop cs_up_bad cs_up_class cs_up_req cs_up_permit cs_up_credit
    cs_up_link_up cs_up_peer_up cs_up_data
    cs_dn_valid cs_dn_sop cs_dn_eop cs_dn_bad cs_dn_class cs_dn_req cs_dn_permit cs_dn_credit
    cs_dn_link_up cs_dn_peer_up cs_dn_data}
set shared_first [expr {$port_count - 3}]
set shared_start [expr {$partition_x($shared_first) - $partition_channel / 2.0}]
set shared_span [expr {($lookup_x - $shared_start) / 3.0}]
for {set port 0} {$port < $port_count} {incr port} {
    set names {}
    foreach bus $central_buses {
        lappend names {*}[port_slice $bus $port $port_count]
    }
    if {$port < $shared_first} {
        set start [expr {$partition_x($port) - $partition_channel / 2.0}]
        set end [expr {$start + $column_pitch}]
    } else {
        set start [expr {$shared_start + ($port - $shared_first) * $shared_span}]
        set end [expr {$start + $shared_span}]
    }
    place_pin_run $block $names north $die_height $start $end $pin_layer_vertical
}

# BUS, RESETS AND THE TOP'S SCAN
# On the west edge beside the strip, from the partitions' top to the die's.
set west_names [concat [port_names ahb_*] hclk hresetn core_rst_n scan_clk scan_mode scan_en]
foreach bus {scan_in scan_out} {
    lappend west_names {*}[port_slice $bus $port_count [expr {$port_count + 1}]]
}
place_pin_run $block $west_names west 0 $partition_top $die_height $pin_layer_horizontal

# Every signal port is placed exactly once.
if {[llength $placed_pins] != [llength [lsort -unique $placed_pins]]} {
    error "a port is placed by more than one pin group"
}
set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [lsearch -exact $placed_pins [$bterm getName]] < 0} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "[llength $unplaced] ports are in no pin group, such as [lrange $unplaced 0 4]"
}
puts "pins: [llength $placed_pins] ports placed"
