# TOP STAGES
# Each stage of the top ends on the partition's checks, and the stage is named by its script. No stage is
# held to the timed check yet, because 32 endpoints stay unconstrained: the 16 partition lane reset pins
# below, and 16 inputs that nothing reads until the top's own scan chains are stitched (scan_in[71:64])
# or that the AHB slave ignores (hburst, hprot, htrans[0]). The hand-off views, like the partition's
# views, are held to no check.
set stage_checks [dict create \
    views {} \
    floorplan {} \
    pdn {power_grid} \
    place {placement power_grid} \
    cts {placement power_grid clocked} \
    route {placement power_grid clocked routed} \
    eco {placement power_grid clocked routed} \
    finish {placement power_grid clocked routed route_violations antennas limits} \
    handoff {}]
set stage [file rootname [file tail $::env(TOP_SCRIPT)]]

# MESSAGES THAT MAY PASS
# The timing model leaves out exceptions with -through or -to (LPN-0006). In the partition's SDC those
# are the bounds between clocks and on the Gray pointers, which lie inside the partition and touch no
# port, so the views lose nothing.
# The top ties the two upper bits of each partition's eg_vl together low, and the partition's scan_clk
# is constant in the functional mode, so no arc from either pin is ever used (STA-3792, STA-3793).
# In shift mode the lane clocks are held low at the ports, so no arc from the partitions' lane clock pins
# is used there either (STA-3793).
# The partitions' 16 lane reset pins are left unconstrained at the top (STA-9764), because their views
# give rx_rst_n and tx_rst_n no check. Only that count passes, so that any other unconstrained endpoint
# still stops the placement.
# From the clock tree on, the stages load the slow and the fast corner. The fast RVT library gives XOR2
# and XNOR2 a non-unate arc from A to Y that the slow one lacks, which the timer passes by (STA-1122), and
# the run record's own checks take the first corner (STA-1556), as in the partition.
# The register files have only a typical view, which both corners read. The second read finds the
# library loaded and serves the fast corner from it (STA-1140).
# The technology LEF gives M5 and the pad layer density limits that no routing step holds (DRT-9890),
# and no antenna rules, so the antenna check finds nothing (ANT-9700).
set allowed {LPN-0006 STA-3792:eg_vl STA-3793:scan_clk STA-3793:rx_clk
    {STA-9764:16 unconstrained endpoint(s)} STA-1122 STA-1556 STA-1140:fakeregfile_128x64 DRT-9890 ANT-9700}
if {[llength [dict get $stage_checks $stage]]} {
    check_run -allow $allowed [dict get $stage_checks $stage]
} else {
    check_run -allow $allowed
}

source $::env(TOP_SCRIPT)
