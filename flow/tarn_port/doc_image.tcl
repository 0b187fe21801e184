set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/settings.tcl

# LAYOUT
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $::env(DEF)

# PICTURE
# A small picture for the documents: cells and the clock trees' wires, without signal wires or straps.
save_image -width 300 \
    -display_option {{Nets/Signal} false} \
    -display_option {{Nets/Power} false} \
    -display_option {{Nets/Ground} false} \
    $::env(IMAGE)
