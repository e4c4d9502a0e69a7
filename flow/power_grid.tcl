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

# Over a macro, each bar keeps the stacks of one column in STEP, counted
# from the macro's west edge and starting half a step in, and loses the
# rest: the vias from V4 to V8 and their pads. Every bar keeps at least one.
proc thin_macro_stacks {step} {
    global kit_macros power_net ground_net
    set block [ord::get_db_block]
    set removed 0
    set kept 0
    foreach inst [$block getInsts] {
        if {[lsearch -exact $kit_macros [[$inst getMaster] getName]] < 0} continue
        set box [$inst getBBox]
        set x0 [$box xMin]; set x1 [$box xMax]; set y0 [$box yMin]; set y1 [$box yMax]
        foreach name [list $power_net $ground_net] {
            set shapes {}
            foreach swire [[$block findNet $name] getSWires] {
                foreach sbox [$swire getWires] {
                    set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
                    set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
                    if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
                    # The straps themselves run across the macro; a stack's
                    # shapes are under 0.3 um.
                    if {[$sbox getDX] > 300 || [$sbox getDY] > 300} continue
                    lappend shapes [list $sbox $x $y]
                }
            }
            # A stack's shapes share their row exactly and their column
            # within a few tens of nm; the columns of a net are a strap
            # pitch apart.
            set columns {}
            foreach x [lsort -integer -unique [lmap shape $shapes { lindex $shape 1 }]] {
                if {[llength $columns] == 0 || $x - [lindex $columns end] > 100} {
                    lappend columns $x
                }
            }
            set rows [dict create]
            foreach shape $shapes {
                lassign $shape sbox x y
                set index 0
                while {$index + 1 < [llength $columns] && $x >= [lindex $columns [expr {$index + 1}]]} {
                    incr index
                }
                dict set rows $y [expr {[dict exists $rows $y] ? [dict get $rows $y] : 0}]
                if {$index % $step == $step / 2} {
                    dict incr rows $y
                    incr kept
                } else {
                    odb::dbSBox_destroy $sbox
                    incr removed
                }
            }
            dict for {y count} $rows {
                if {$count == 0} {
                    error "thin_macro_stacks: the $name bar at y = $y of [$inst getName] lost all its stacks"
                }
            }
        }
    }
    puts "thin_macro_stacks: $kept stack shapes kept, $removed removed over the macros"
}

# The SRAM supply pins are horizontal M4 bars across the whole macro; the
# M9 straps over a macro drop onto each bar they cross.
define_pdn_grid -name sram -macro -cells $kit_macros -voltage_domains CORE
add_pdn_connect -grid sram -layers {M4 M9} \
    -max_columns $strap_stack_columns -min_width_layers {M5 M6 M7} \
    -ongrid {M5 M7}

pdngen

# Each stack leaves a 54 nm square pad on M6, which with its spacing takes
# three M6 tracks at that spot; at every crossing of a bar and a strap, 55
# rows of 14 stacks a net over each macro, that chopped 70% of the M6 tracks
# over the macro row into pieces of 1.2 um. M6 is the one horizontal layer
# there, so the long nets into the macros' west pins wove between the pads
# (a 240 um net into bank 0's write data took 202 M6-M7 vias, and extraction
# read three times the wire delay that its global route gave). The macros
# draw a few mW each, so every bar keeps only the stacks of a few columns.
thin_macro_stacks $macro_stack_step

save_stage 5_power_grid
