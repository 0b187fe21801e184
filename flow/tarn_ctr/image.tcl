set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/settings.tcl
source $flow_dir/tarn_ctr/settings.tcl

# LAYOUT
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $memory_lef
read_lef $::env(VIEW_DIR)/$partition_master.lef
read_def $::env(DEF)

# PICTURE
# Instances and blockages over the die, without the supply straps, which would hide the cells.
save_image -width 2400 -display_option {{Shape Types/Pins} false} -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} $::env(IMAGE)
