set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/settings.tcl
source $flow_dir/tarn_ctr/settings.tcl
set results $::env(RESULTS_DIR)
set_thread_count $::env(THREADS)

# DESIGN
foreach lib $slow_libs {
    read_liberty $lib
}
read_db $results/floorplan.odb
source $platform_dir/setRC.tcl

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# Rails on M1 and M2 follow the rows, M5 straps lift them, and M8 and M9 form the mesh whose M9 straps are
# the block's supply pins. The M5 to M8 stacks keep to four rows of cuts, so that each blocks only a few
# of the M6 tracks that the crossbar runs on. Two rows were too few in the channels between memories,
# where one M5 strap feeds the dense logic at their pin edges.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
    -pitch $m5_strap_pitch -offset $m5_strap_offset
add_pdn_stripe -grid top -layer M8 -width $m8_strap_width -spacing $m8_strap_spacing \
    -pitch $m8_strap_pitch -offset $m8_strap_offset
add_pdn_stripe -grid top -layer M9 -width $m9_strap_width -spacing $m9_strap_spacing \
    -pitch $m9_strap_pitch -offset $m9_strap_offset
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch $stack_cut_pitch -max_rows 4
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch $top_cut_pitch

# PARTITIONS
# Their M5 straps are their supply pins, reached by stacks from the M8 straps that cross them. The stacks
# keep to four rows of cuts as the top's do: with no limit they filled the crossing of the 1.6 um M8 strap,
# and their 1.146 um tall M6 landings broke the deck's 640 nm width limit on M6 (M6.W.2).
define_pdn_grid -name partitions -macro -cells $partition_master -voltage_domains CORE
add_pdn_connect -grid partitions -layers {M5 M8} -cut_pitch $stack_cut_pitch -max_rows 4

# MEMORIES
# M5 straps over each memory join its M4 supply pins and carry them up to M8. A memory draws about three
# times the current per area of the logic beside it, so its straps are closer than the top's. Full
# stacks would close a fifth of the M6 tracks across the memory row, where M2 and M4 are already closed.
define_pdn_grid -name memories -macro -cells $memory_master -voltage_domains CORE \
    -halo [list $halo_x $halo_y $halo_x $halo_y]
add_pdn_stripe -grid memories -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
    -pitch $memory_strap_pitch -offset $memory_strap_offset
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M8} -cut_pitch $stack_cut_pitch -max_rows 4

pdngen

# CHECKS
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
check_power_grid -net VDD
check_power_grid -net VSS

# RESULTS
write_db $results/pdn.odb
write_def $results/pdn.def
