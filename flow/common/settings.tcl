# KIT
set platform_dir $::env(PLATFORM_DIR)
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]

set slow_libs {}
foreach vt {RVT LVT SLVT} {
    lappend slow_libs \
        $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
        $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $platform_dir/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $platform_dir/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $platform_dir/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}

# Flip-flops stay in the DFFHQN family, whose cells have scan twins, and DFFASRHQNx1 is left for the
# reset synchronizers. The scan cells come in at scan insertion. The xp and x1p sizes are barred to keep
# pin density down, and ICGx1 in RVT is the one clock gate.
set barred_cells [list {*x1p*_ASAP7*} {*xp*_ASAP7*} {SDF*} {DFFHQx4*} {DFFLQ*} {DHL*} {DLL*} \
    {ICGx2*} {ICGx3*} {ICGx4*} {ICGx5*} {ICGx6*} {ICGx8*} ICGx1_ASAP7_75t_L ICGx1_ASAP7_75t_SL]

# FLOORPLAN
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set pin_layer_vertical M5
set pin_layer_horizontal M4
set pin_length 0.240

# POWER GRID
set rail_width 0.018
set rail_pitch [expr {2 * $row_height}]

# PLACEMENT
set repair_buffer BUFx2_ASAP7_75t_R
set slew_margin 10
set cap_margin 10
