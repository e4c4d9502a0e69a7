# ---------------------------------------------------------------------------
# global_place.tcl    first global placement
# ---------------------------------------------------------------------------

source flow/load.tcl
load_stage 6_scan_swap

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

global_placement -timing_driven -density $place_density

save_stage 7_global_place
