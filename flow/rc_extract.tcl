# ---------------------------------------------------------------------------
# rc_extract.tcl    OpenRCX parasitics of a routed DEF
# ---------------------------------------------------------------------------
# FLOW_DEF names the layout, FLOW_SPEF the parasitics to write.

source flow/settings.tcl
source $build_dir/kit/kit.tcl

read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $kit_macro_lefs] {
    read_lef $lef
}
read_def $env(FLOW_DEF)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_rc_rules
write_spef $env(FLOW_SPEF)
