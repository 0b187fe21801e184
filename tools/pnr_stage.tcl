# STAGE CHECKS
# The run record ends the stage with a failure on an illegal placement, an unconnected supply or an
# unconstrained endpoint, and --no-guess stops it at a constraint that matches nothing.
set stage_checks [dict create \
    floorplan {} \
    pdn {power_grid} \
    place {placement power_grid timed}]
set stage [file rootname [file tail $::env(STAGE_SCRIPT)]]
if {[dict exists $stage_checks $stage] && [llength [dict get $stage_checks $stage]]} {
    check_run [dict get $stage_checks $stage]
}

source $::env(STAGE_SCRIPT)
