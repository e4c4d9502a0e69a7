# ---------------------------------------------------------------------------
# detail_route.tcl    detailed routing on M2 to M7, extracted timing
# ---------------------------------------------------------------------------

source flow/load.tcl
source flow/settings_route.tcl
set ::clock_tree_built 1
load_route_stage 11_global_route

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
file mkdir $build_dir/reports

detailed_route \
    -bottom_routing_layer   [lindex $signal_layers 0] \
    -top_routing_layer      [lindex $signal_layers end] \
    -droute_end_iter        $detail_route_iterations \
    -output_drc             $build_dir/reports/12_route_drc.rpt \
    -verbose                1

check_antennas -report_file $build_dir/reports/12_antennas.rpt

# The database is written before extraction, which drops the router's
# patches.
save_stage 12_detail_route

# ---------------------------------------------------------------------------
# Extracted timing
# ---------------------------------------------------------------------------

extract_parasitics -ext_model_file $kit_rc_rules
write_spef $build_dir/12_detail_route.spef
foreach scene [scene_names] {
    read_spef -corner $scene $build_dir/12_detail_route.spef
}
read_modes
report_stage 12_detail_route
