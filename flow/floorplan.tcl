# ---------------------------------------------------------------------------
# floorplan.tcl    die, core, rows and routing tracks
# ---------------------------------------------------------------------------

source flow/load.tcl

read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $kit_macro_lefs] {
    read_lef $lef
}
read_libraries
read_verilog $build_dir/synth/$design.v
link_design $design
read_constraints

# outline from the frozen core size
set die_width  [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]] \
    -site $site
source $kit_tracks

# ---------------------------------------------------------------------------
# Outline check
# ---------------------------------------------------------------------------

# The core that 53% gives for this netlist, with the scan twins in place of
# the flops and the taps of every row, against the frozen outline.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach {plain scan} $scan_swap {
    set twin($plain) [$db findMaster $scan]
}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[info exists twin([$master getName])]} {
        set master $twin([$master getName])
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set tap [$db findMaster $tap_cell]
set tap_area [expr {double([$tap getWidth]) * [$tap getHeight] / $dbu / $dbu}]
set rows [expr {round($core_height / 0.27)}]
set taps [expr {$rows * (ceil($core_width / (2.0 * $tap_distance)) + 2)}]
set used [expr {$cell_area + $macro_area + $taps * $tap_area}]
set derived_area [expr {$used / $start_utilization}]
set derived_height [expr {sqrt($derived_area / $aspect_target)}]
set derived_width [expr {$derived_area / $derived_height}]
set utilization [expr {$used / ($core_width * $core_height)}]
puts [format "floorplan: cells %.1f um2 with scan twins, macros %.1f um2, taps %.1f um2" \
    $cell_area $macro_area [expr {$taps * $tap_area}]]
puts [format "floorplan: 53%% gives a core of %.1f x %.1f um; the frozen %.3f x %.3f um starts at %.1f%%" \
    $derived_width $derived_height $core_width $core_height [expr {100.0 * $utilization}]]

save_stage 1_floorplan
