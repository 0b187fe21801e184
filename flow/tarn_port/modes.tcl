# TIMING MODES
# Both modes at the slow and the fast corner. The two corners are the functional mode's scenes, and shift
# mode gets two more on the same libraries. Setup is closed at the slow corner and hold at both. Shift
# mode brings hold checks of its own, on the resets and into the synchronizers, which the functional
# mode leaves out.
set timing_scenes {slow fast shift_slow shift_fast}
set clock_scenes {slow fast}

proc read_corner_libraries {} {
    define_corners slow fast
    foreach lib $::slow_libs {
        read_liberty -corner slow $lib
    }
    foreach lib $::fast_libs {
        read_liberty -corner fast $lib
    }
}

proc read_functional_mode {} {
    set_mode func
    read_sdc -mode func $::env(SDC)
}

# Shift mode's port budgets count from scan_clk's mean register arrival, which its SDC reads off the
# shift scenes, so these are made before the SDC is read.
proc read_shift_mode {} {
    set_mode shift
    define_scene shift_slow -mode shift -liberty $::slow_libs
    define_scene shift_fast -mode shift -liberty $::fast_libs
    read_sdc -mode shift $::env(SHIFT_SDC)
    set_mode func
}
