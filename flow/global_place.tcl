# ---------------------------------------------------------------------------
# global_place.tcl    first global placement
# ---------------------------------------------------------------------------

source flow/load.tcl
load_stage 6_scan_swap

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# The ROB status logic packs into one round cluster
# west of the middle, whose centre overflowed global routing and kept about
# 480 violations through detailed routing. Cells there are swollen by their
# routing demand.
global_placement -timing_driven -routability_driven -density $place_density

save_stage 7_global_place
