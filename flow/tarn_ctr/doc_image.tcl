set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/settings.tcl
source $flow_dir/tarn_ctr/settings.tcl

# LAYOUT
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $memory_lef
read_lef $::env(PORT_LEF)
read_def $::env(DEF)

# PICTURE
# A small picture for the README: partitions, memories and cells, without wires or straps.
save_image -width 1000 \
    -display_option {{Shape Types/Pins} false} \
    -display_option {{Nets/Signal} false} \
    -display_option {{Nets/Clock} false} \
    -display_option {{Nets/Power} false} \
    -display_option {{Nets/Ground} false} \
    $::env(IMAGE)
