set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/settings.tcl
source $flow_dir/tarn_ctr/settings.tcl
source $flow_dir/tarn_ctr/modes.tcl
source $flow_dir/tarn_ctr/clocks.tcl
source $flow_dir/tarn_port/reports.tcl
set results $::env(RESULTS_DIR)
set_thread_count $::env(THREADS)

# DESIGN
read_corner_libraries
read_db $results/eco.odb
set ::clock_tree_built 1
read_functional_mode
read_shift_mode
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose

# CHECKS
drt::check_drc -output_file $results/reports/final.drc.rpt
check_antennas -report_file $results/reports/final.antenna.rpt

# RESULTS
# The database and DEF are written before extraction. The netlist leaves out fill, decap, tap and end
# cells, which carry no logic.
write_db $results/final.odb
write_def $results/final.def
set physical_cells {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* [$master getType]] || [string match DECAP* [$master getName]]} {
            lappend physical_cells [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_cells $results/final.v

# EXTRACTED TIMING
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/final.spef
read_spef $results/final.spef
report_scenes final $results $timing_scenes
report_core_levels final $results
