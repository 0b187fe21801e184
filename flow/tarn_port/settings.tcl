# FLOORPLAN
# The partition is as wide as its column at the top (72.8 um) less the 8 um channel. Its height, 447
# rows (die 121.77 um), followed from the cell area at the target utilization at RTL freeze, and the
# top and the specification's die area hold it there.
set design tarn_port
set die_width 64.8
set outline_rows 447
set core_margin 0.54
set target_utilization 0.58
set utilization_tolerance 0.03

# Port buffers, repair buffers and taps come on top of the synthesized cells during placement, as this
# share of their area.
set placement_growth 1.05

# ROUTING
# The partition owns M1 to M5. M1 holds the cell pins and rails, so signals start on M2.
set min_routing_layer M2
set max_routing_layer M5

# PINS
# Each group is an edge, its span as shares of the edge from the west end, and its ports in order from
# west to east. A name ending in [*] is the whole bus in ascending bit order. Each receive lane takes
# an eighth of the south edge in the west half with its clock in the middle, so that its elastic buffer
# and tree sit right above its pins. The transmit lanes mirror this in the east half, and tx_clk sits
# in the middle of them.
set pin_groups {}
for {set lane 0} {$lane < 4} {incr lane} {
    set names {}
    for {set bit [expr {64 * $lane}]} {$bit < 64 * $lane + 32} {incr bit} {
        lappend names "rx_block\[$bit\]"
    }
    lappend names "rx_header\[[expr {2 * $lane}]\]" "rx_clk\[$lane\]" "rx_header\[[expr {2 * $lane + 1}]\]"
    for {set bit [expr {64 * $lane + 32}]} {$bit < 64 * $lane + 64} {incr bit} {
        lappend names "rx_block\[$bit\]"
    }
    lappend pin_groups [list south [expr {0.115 * $lane}] [expr {0.115 * ($lane + 1)}] $names]
}

lappend pin_groups {south 0.460 0.540 {rx_rst_n scan_clk scan_mode scan_en scan_in[*] scan_out[*] tx_rst_n}}

for {set lane 0} {$lane < 4} {incr lane} {
    set names {}
    for {set bit [expr {64 * $lane}]} {$bit < 64 * $lane + 32} {incr bit} {
        lappend names "tx_block\[$bit\]"
    }
    lappend names "tx_header\[[expr {2 * $lane}]\]" "tx_header\[[expr {2 * $lane + 1}]\]"
    for {set bit [expr {64 * $lane + 32}]} {$bit < 64 * $lane + 64} {incr bit} {
        lappend names "tx_block\[$bit\]"
    }
    if {$lane == 1} {
        lappend names tx_clk
    }
    lappend pin_groups [list south [expr {0.540 + 0.115 * $lane}] [expr {0.540 + 0.115 * ($lane + 1)}] $names]
}

lappend pin_groups {north 0.000 0.400 {lk_valid lk_dlid[*] lk_sl[*] ig_valid ig_sop ig_eop ig_bad ig_class[*] ig_data[*]}}
lappend pin_groups {north 0.400 0.495 {fc_fccl_valid fc_fccl_vl[*] fc_fccl[*] fc_release_valid fc_release_class[*] fc_release_blocks[*] cfg_enable cfg_vl_count[*] core_rst_n}}
lappend pin_groups {north 0.495 0.505 {core_clk}}
lappend pin_groups {north 0.505 0.600 {st_aligned st_rx_ready st_tx_ready st_eb_overflow st_discards[*] st_vcrc_errors[*] st_framing_errors[*]}}
lappend pin_groups {north 0.600 1.000 {eg_credit eg_valid eg_sop eg_eop eg_bad eg_drop eg_vl[*] eg_data[*]}}

# POWER GRID
# Straps on M5 only, which the top reaches from M6 and above. They are the partition's supply pins.
set strap_layer M5
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 2.976
set strap_offset 1.5

# PLACEMENT
set place_density 0.62
set clock_ports {core_clk rx_clk[0] rx_clk[1] rx_clk[2] rx_clk[3] tx_clk scan_clk}
set clock_port_buffer BUFx4_ASAP7_75t_SL

# SCAN
# Synchronizer stages keep their plain flip-flops, and every other flip-flop becomes its scan twin. Each
# chain lists the clock trees that it passes in order, with a lockup latch wherever it enters the next
# one. The core tree is shared out among the chains that name it, so that these come out equally long.
set scan_exempt_cells {*.meta_q* *.sync_q*}
set scan_chains {
    {rx_clk_0 rx_clk_1}
    {rx_clk_2 rx_clk_3}
    core_clk
    core_clk
    core_clk
    core_clk
    core_clk
    {tx_clk core_clk}
}
set lockup_cell DLLx1_ASAP7_75t_R
set scan_enable_buffer BUFx4_ASAP7_75t_R
set scan_enable_fanout 24

# CORNERS
# Setup is closed at the slow corner and hold at both. The typical corner serves the timing view alone.
set fast_libs {}
set typical_libs {}
foreach vt {RVT LVT SLVT} {
    foreach {corner list} {FF fast_libs TT typical_libs} {
        lappend $list \
            $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib \
            $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
            $platform_dir/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
            $platform_dir/lib/NLDM/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
            $platform_dir/lib/NLDM/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    }
}

# CLOCK TREES
# Clock wires are estimated on M5, where the router puts the trunks, and not at the platform's
# signal-layer value, which is about 2.7 times as resistive.
set clock_wire_layer M5
set clock_max_skew 40
# SLVT buffers keep the receive trees short, which saves hold buffers on the receive inputs. They are a
# few hundred cells, well within the SLVT share.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}

# TIMING REPAIR
# The hold buffers are allowed for hold repair alone, which needs them on the receive inputs.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
# Sign-off times an input's delay from the clock arrival at a register that takes that port, which
# can sit on another lane's tree than the register the input reaches. In shift mode at FF that put
# scan_in[1] 5.8 ps below the flow's own figure, so the margin is 10 ps.
set hold_margin 10

# ROUTING STAGE
# Clock nets take the two upper layers, on which their wires were estimated.
set clock_min_routing_layer M4
set routing_adjustment 0.25
set route_iterations 64

# FINISH
# Every threshold voltage needs fill of its own implant beside it.
set fill_cells {}
foreach flavour {R L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$flavour
    }
}
