# ---------------------------------------------------------------------------
# place.tcl    port buffers, design repair, legal placement, setup repair
# ---------------------------------------------------------------------------

source flow/load.tcl
load_stage 8_scan_stitch

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

# port buffers
buffer_ports -inputs -outputs -buffer_cell $port_buffer_cell

# The case analysis on scan_en in the functional constraints hides its load
# from repair, so its tree is built explicitly.
estimate_parasitics -placement
repair_design -case_ports

detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin(placement)
detailed_placement
check_placement -verbose

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

estimate_parasitics -placement
file mkdir $build_dir/reports
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 10 -format end > $build_dir/reports/place_endpoints.txt
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} > $build_dir/reports/place_paths.txt
report_net scan_en

save_stage 9_place
