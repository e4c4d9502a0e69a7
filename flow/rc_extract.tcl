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

# The technology LEF gives the cuts no resistance, which sign-off's
# extraction adds.
foreach {via resistance} $via_resistance {
    [[ord::get_db_tech] findLayer $via] setResistance [expr {$resistance * 1000.0}]
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_rc_rules
write_spef $env(FLOW_SPEF)
