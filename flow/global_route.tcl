# ---------------------------------------------------------------------------
# global_route.tcl    global routing, repair on routes, antennas
# ---------------------------------------------------------------------------

source flow/load.tcl
source flow/settings_route.tcl
set ::clock_tree_built 1
load_route_stage 10_cts

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $global_route_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_net_routing -layers $clock_trunk_layers [clock_trunk_nets $clock_trunk_levels]
file mkdir $build_dir/reports

global_route -congestion_report_file $build_dir/reports/11_congestion.rpt -verbose

# ---------------------------------------------------------------------------
# Timing repair on the routes
# ---------------------------------------------------------------------------

# The port budgets are read again, so that their reference pins are
# chosen on these parasitics.
estimate_parasitics -global_routing
read_modes
report_stage 11_global_route_before_repair

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin(route)
mend_hold $hold_margin(cts)
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/11_congestion_repaired.rpt
check_placement -verbose

# ---------------------------------------------------------------------------
# Antennas
# ---------------------------------------------------------------------------

# The kit's technology LEF has no antenna rules, so both find nothing here;
# the repair uses bridges, since the kit has no diode cell.
repair_antennas -jumper_only
check_antennas -report_file $build_dir/reports/11_antennas.rpt

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

estimate_parasitics -global_routing
report_stage 11_global_route
save_stage 11_global_route
