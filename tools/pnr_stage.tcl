# STAGE CHECKS
# The run record ends the stage with a failure on an illegal placement, an unconnected supply or an
# unconstrained endpoint, and --no-guess stops it at a constraint that matches nothing.
set stage_checks [dict create \
    floorplan {} \
    pdn {power_grid} \
    place {placement power_grid timed} \
    cts {placement power_grid timed clocked} \
    route {placement power_grid timed clocked routed} \
    finish {placement power_grid timed clocked routed route_violations antennas limits} \
    views {}]
set stage [file rootname [file tail $::env(STAGE_SCRIPT)]]

# MESSAGES THAT MAY PASS
# The fast RVT library gives XOR2 and XNOR2 a third, non-unate arc from A to Y that the slow one lacks.
# With both corners in one session the timer passes that arc by (STA-1122), and the two unate arcs,
# which both libraries have, time the cell.
# From the clock tree on, the stages load the slow and the fast corner. The run record's own checks
# for unconstrained and unclocked endpoints name no corner and take the first, which is the same at
# both (STA-1556). The stage reports name each corner.
# The technology LEF gives M5 and the pad layer density limits that no routing step holds (DRT-9890).
# The partition has no metal fill, as a stock block has none.
# The kit's LEF has no antenna rules either, so the antenna check finds nothing (ANT-9700).
# The timing views leave out exceptions with -through or -to (LPN-0006). In the partition's SDC those are
# the bounds between clocks and on the Gray pointers, which lie inside the partition and touch no port.
set allowed {STA-1122 STA-1556 DRT-9890 ANT-9700 LPN-0006}
if {[dict exists $stage_checks $stage] && [llength [dict get $stage_checks $stage]]} {
    check_run -allow $allowed [dict get $stage_checks $stage]
} else {
    check_run -allow $allowed
}

source $::env(STAGE_SCRIPT)
