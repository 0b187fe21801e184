# DESIGN
set design tarn_ctr
set partition_master tarn_port
set memory_master fakeregfile_128x64

# FAST CORNER
# The partition's hold view is written from these, in a session of its own.
set fast_libs {}
foreach vt {RVT LVT SLVT} {
    lappend fast_libs \
        $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib \
        $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_FF_nldm_220122.lib.gz \
        $platform_dir/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_FF_nldm_211120.lib.gz \
        $platform_dir/lib/NLDM/asap7sc7p5t_AO_${vt}_FF_nldm_211120.lib.gz \
        $platform_dir/lib/NLDM/asap7sc7p5t_OA_${vt}_FF_nldm_211120.lib.gz
}
set memory_lib $platform_dir/lib/NLDM/fakeregfile_128x64.lib
set memory_lef $platform_dir/lef/fakeregfile_128x64.lef

# FLOORPLAN
# The width follows from eight partition columns. The height is the one that puts the top's own cells,
# grown by what placement adds, at the target utilization of the area that partitions, memories, their
# halos and the notch leave free.
set die_width 590.0
set core_margin 0.54
set target_utilization 0.60
set placement_growth 1.10

# South edge up: port buffer band, partitions, pin register band, memory row.
set buffer_band 3.0
set partition_channel 8.0
set register_band 6.0

# The forwarding engine's notch at the north-east corner. The strip under it stays at least as tall as
# planned, so that the cut across port 7's column keeps its M4 and M6 tracks.
set notch_width 80.0
set notch_height 32.0
set notch_strip_height 57.0

# Each column holds two mirrored memory pairs whose pin edges face a logic channel.
set memory_edge_margin 4.0
set memory_channel 10.0

# Rows stay this far from memories and partitions, so that the memory pins keep their access and no cell
# abuts a block edge.
set halo_x 1.08
set halo_y 0.54

# Memory origins sit on this grid: the least common step of the site and the M5 pitch across, and of the
# row and the M4 pitch upward, so that every memory pin meets an M4 track.
set macro_grid_x 0.432
set macro_grid_y 2.16

# ROUTING
# The top owns M2 to M7; M8 and M9 carry the supply.
set min_routing_layer M2
set max_routing_layer M7

# PINS
# Pins on the south and north edges are on M5, those on the west and east edges on M4, at least two
# tracks apart. The lookup pins take this much of the edge beside the notch.
set pin_min_spacing 2
set lookup_pin_span 24.0

# POWER GRID
# M8 runs east to west and M9 north to south. Under them, M5 straps reach the rails of the top's own
# rows and the memories' M4 pins. The partitions' M5 straps are their supply pins. Straps on M8 and M9
# are 1 um or wider, so the kit's spacing table wants 1 um between them.
# The memory strip's drop sets the pitches. Each M5 and M8 crossing holds a stack of a few cuts, so
# close straps give many stacks, and the M9 pitch puts three straps of a rail under every bump pad.
# M8 stays 1.2 um wide, because a wider strap at the south edge leaves no room for the one that feeds
# the port buffer band's VDD rails.
set m5_strap_width 0.12
set m5_strap_spacing 0.072
set m5_strap_pitch 5.4
set m5_strap_offset 2.0
set memory_strap_pitch 1.44
set memory_strap_offset 1.2
set m8_strap_width 1.2
set m8_strap_spacing 1.0
set m8_strap_pitch 4.8
set m8_strap_offset 2.0
set m9_strap_width 1.5
set m9_strap_spacing 1.0
set m9_strap_pitch 5.0
set m9_strap_offset 3.0

# Resistance per um of M8 and M9 from the kit's extraction rules, in the units of the platform's own
# layer values. The platform leaves both at zero, which stops any drop analysis.
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3

# Via arrays between wide straps above M5 are spread to the cut spacing that the rule deck wants.
set stack_cut_pitch 0.078
set top_cut_pitch 0.114

# PLACEMENT
set place_density 0.64

# SCAN
# The top's own chains follow the partitions' 64 on scan_in and scan_out. Synchronizer stages keep their
# plain flip-flops. The last chain starts with the bus registers, and the core tree is shared out so that
# all chains come out equally long.
set scan_first_port 64
set scan_exempt_cells {*.meta_q* *.sync_q*}
set scan_chains {
    core_clk
    core_clk
    core_clk
    core_clk
    core_clk
    core_clk
    core_clk
    {hclk core_clk}
}
set lockup_cell DLLx1_ASAP7_75t_R
set scan_enable_buffer BUFx4_ASAP7_75t_R
set scan_enable_fanout 24

# Height above a partition's top edge at which its reset register starts, inside the pin register band.
set reset_register_offset 2.0

# The congestion check routes every net below this fanout, which leaves out the clocks before their tree.
set route_fanout_limit 1000

# TYPICAL CORNER
# The top's hand-off views are written at the slow, fast and typical corners.
set typical_libs {}
foreach vt {RVT LVT SLVT} {
    lappend typical_libs \
        $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib \
        $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz \
        $platform_dir/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_TT_nldm_211120.lib.gz \
        $platform_dir/lib/NLDM/asap7sc7p5t_AO_${vt}_TT_nldm_211120.lib.gz \
        $platform_dir/lib/NLDM/asap7sc7p5t_OA_${vt}_TT_nldm_211120.lib.gz
}

# CLOCK TREES
# Clock wires are estimated on M5, as in the partition, and the trees are built of SLVT buffers.
set clock_wire_layer M5
set clock_max_skew 40
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}

# Clock nets get no non-default rule. Under the M5 straps at 5.4 um and the four-row stacks up to M8, a
# trunk that wants double spacing finds few gaps on M6 and M7. One whose pins span 72 um took a global
# route of 211 um with the rule, and 73 um without it on M6 and M7.
set clock_ndr none

# A leaf of the tree drives at most 16 registers. Left to the tree builder, leaves on the denser grid took
# up to 48 and the registers' arrivals spread twice as far (middle spread 42.6 against 21.0 ps at SS).
set clock_leaf_size 16

# Each clock input gets a buffer beside its pin. The receive, transmit and scan clocks only pass through
# to the partitions, so theirs stand beside the partition pins, in the port buffer band.
set clock_port_buffer BUFx4_ASAP7_75t_SL
set port_buffer_height 1.5

# The register files' clock pins are hung on the register tree this much ahead of the flip-flops
# around them, each memory through a buffer of its own. The flip-flops within the radius of a memory's
# clock pins set its target, and tree nets whose driver lies within the reach are its candidates.
set memory_clock_lead 30.0
set memory_clock_buffer BUFx6f_ASAP7_75t_SL
set memory_clock_buffer_delay 18.0
set memory_register_radius 25.0
set memory_tree_reach 40.0
set memory_clock_tolerance 8.0
set memory_clock_rounds 3


# TIMING REPAIR
# The hold buffers are allowed for hold repair alone.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set hold_margin 5

# ROUTING STAGE
# Clock trunks take M4 to M7, and detailed routing starts only within these slacks, in ps, the setup one
# 4% of the core period. The repair on extracted wires gained 25 and 31 ps of setup over the global
# routes in the last two routed runs. The global route keeps a tenth of each layer for the
# detailed router. With the partition's quarter, about 3,600 gcell edges in the strip stayed over that
# capacity, though every one still had free tracks.
set clock_min_routing_layer M4
set routing_adjustment 0.10
set route_congestion_iterations 50
set route_iterations 64
set route_setup_gate 40
set route_hold_gate 5

# Setup slack in ps that the repair on extracted wires keeps in hand.
set routed_setup_margin 20

# Width in um of the M5 strip closed along each memory's pin edge, inside and outside the macro.
set memory_keepout_layer M5
set memory_keepout_inside 1.0
set memory_keepout_outside 0.05

# FINISH
# Every threshold voltage needs fill of its own implant beside it.
set fill_cells {}
foreach flavour {R L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$flavour
    }
}
