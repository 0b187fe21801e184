# TOP STAGES
# Each stage of the top ends on the partition's checks, and the stage is named by its script. Placement
# is not held to the timed check yet, for the two gaps below that leave endpoints unconstrained.
set stage_checks [dict create \
    views {} \
    floorplan {} \
    pdn {power_grid} \
    place {placement power_grid}]
set stage [file rootname [file tail $::env(TOP_SCRIPT)]]

# MESSAGES THAT MAY PASS
# The timing model leaves out exceptions with -through or -to (LPN-0006). In the partition's SDC those
# are the bounds between clocks and on the Gray pointers, which lie inside the partition and touch no
# port, so the views lose nothing.
# The top ties the two upper bits of each partition's eg_vl together low, and the partition's scan_clk
# is constant in the functional mode, so no arc from either pin is ever used (STA-3792, STA-3793).
# The partitions' 16 lane reset pins are left unconstrained at the top (STA-9764), because their views
# give rx_rst_n and tx_rst_n no check. Only that count passes, so that any other unconstrained endpoint
# still stops the placement.
set allowed {LPN-0006 STA-3792:eg_vl STA-3793:scan_clk
    {STA-9764:16 unconstrained endpoint(s)}}
if {[llength [dict get $stage_checks $stage]]} {
    check_run -allow $allowed [dict get $stage_checks $stage]
} else {
    check_run -allow $allowed
}

source $::env(TOP_SCRIPT)
