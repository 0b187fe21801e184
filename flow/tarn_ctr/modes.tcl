# TIMING MODES
# Both modes at the slow and the fast corner, as in the partition. Each corner reads the cells, the
# register file's typical view, which the SDC derates, and the partition's routed view of that corner.
# The partition's views must be the routed ones, because the top's tree is balanced to the insertion
# delay that they state.
set timing_scenes {slow fast shift_slow shift_fast}
set clock_scenes {slow fast}

set slow_views [concat $slow_libs [list $memory_lib $::env(PORT_VIEW_DIR)/${partition_master}_slow.lib]]
set fast_views [concat $fast_libs [list $memory_lib $::env(PORT_VIEW_DIR)/${partition_master}_fast.lib]]

proc read_corner_libraries {} {
    define_corners slow fast
    foreach lib $::slow_views {
        read_liberty -corner slow $lib
    }
    foreach lib $::fast_views {
        read_liberty -corner fast $lib
    }
}

proc read_functional_mode {} {
    set_mode func
    read_sdc -mode func $::env(SDC)
}

# Shift mode's port budgets count from scan_clk's mean register arrival, which its SDC reads off the
# shift scenes, so these are made before the SDC is first read.
proc read_shift_mode {} {
    set_mode shift
    if {"shift_slow" ni [lmap scene [sta::scenes] {$scene name}]} {
        define_scene shift_slow -mode shift -liberty $::slow_views
        define_scene shift_fast -mode shift -liberty $::fast_views
    }
    read_sdc -mode shift $::env(SHIFT_SDC)
    set_mode func
}
