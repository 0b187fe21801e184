set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/settings.tcl

# LAYOUT
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $::env(DEF)

# PICTURE
# Cells and signal wires, without the supply straps, which would hide them.
save_image -width 1200 -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} $::env(IMAGE)
