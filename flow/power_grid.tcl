# ---------------------------------------------------------------------------
# power_grid.tcl    rails, M9 straps, M8 ring, macro connections
# ---------------------------------------------------------------------------

source flow/load.tcl
load_stage 4_taps

add_global_connection -net $power_net -pin_pattern "^${power_net}$" -power
add_global_connection -net $ground_net -pin_pattern "^${ground_net}$" -ground
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# ---------------------------------------------------------------------------
# Core grid
# ---------------------------------------------------------------------------

# The kit runs M8 horizontal, along the rails, and pdngen lays straps only
# in a layer's own direction. An M8 strap over the rows blocks the stacks of
# every rail under it and crosses none to take their vias, so pdngen is left
# with rails it cannot feed (PDN-0179). M8 is therefore only the ring in the
# core margin, and the M9 straps feed the rails. -ongrid puts each stack on
# one track of M3, M5 and M7.
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
foreach layer $rail_layers {
    add_pdn_stripe -grid core -layer $layer -width $rail_width -followpins
}
add_pdn_ring -grid core -layers {M8 M9} \
    -widths [dict get $ring width] -spacings [dict get $ring spacing] \
    -core_offsets [dict get $ring core_offset]
add_pdn_stripe -grid core -layer M9 -width [dict get $strap(M9) width] \
    -pitch [dict get $strap(M9) pitch] -offset [dict get $strap(M9) offset] \
    -spacing [dict get $strap(M9) spacing] -extend_to_core_ring
add_pdn_connect -grid core -layers $rail_layers
add_pdn_connect -grid core -layers [list [lindex $rail_layers end] M9] \
    -max_columns $strap_stack_columns -min_width_layers {M3 M4 M5 M6 M7} \
    -ongrid {M3 M5 M7}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch(M8,M9)

# ---------------------------------------------------------------------------
# Macro connections
# ---------------------------------------------------------------------------

# The SRAM supply pins are horizontal M4 bars across the whole macro; the
# M9 straps over a macro drop onto each bar they cross.
define_pdn_grid -name sram -macro -cells $kit_macros -voltage_domains CORE
add_pdn_connect -grid sram -layers {M4 M9} \
    -max_columns $strap_stack_columns -min_width_layers {M5 M6 M7} \
    -ongrid {M5 M7}

pdngen

save_stage 5_power_grid
