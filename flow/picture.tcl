# ---------------------------------------------------------------------------
# picture.tcl    layout picture of a DEF
# ---------------------------------------------------------------------------
# FLOW_DEF names the layout, FLOW_IMAGE the PNG, FLOW_IMAGE_WIDTH its pixels.

source flow/settings.tcl
source $build_dir/kit/kit.tcl

read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $kit_macro_lefs] {
    read_lef $lef
}
read_def $env(FLOW_DEF)

# The supply grid would hide the cells, so it is left out of the picture.
save_image -width $env(FLOW_IMAGE_WIDTH) \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $env(FLOW_IMAGE)
