# ---------------------------------------------------------------------------
# eco.tcl    timing ECO on the routed and filled block
# ---------------------------------------------------------------------------

source flow/load.tcl
source flow/settings_route.tcl
set ::clock_tree_built 1
load_route_stage 13_fill

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]
file mkdir $build_dir/reports

# The port budgets are read again once the parasitics are extracted, so
# that the mean clock arrival is taken on them. The technology LEF gives the
# cuts no resistance, which sign-off's extraction adds.
proc read_extraction {stage} {
    global build_dir kit_rc_rules via_resistance
    foreach {via resistance} $via_resistance {
        [[ord::get_db_tech] findLayer $via] setResistance [expr {$resistance * 1000.0}]
    }
    extract_parasitics -ext_model_file $kit_rc_rules
    write_spef $build_dir/$stage.spef
    foreach scene [scene_names] {
        read_spef -corner $scene $build_dir/$stage.spef
    }
    read_modes
}

# Each net as its pins, their cells, masters and places, to find the nets
# that the repair touched.
proc net_pins {block} {
    set pins {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set entry {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend entry [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]]
        }
        dict set pins [$net getName] [lsort $entry]
    }
    return $pins
}

read_extraction 13_fill
report_stage 14_eco_before

# ECO margin over the detailed route
set eco_setup_margin [expr {$setup_margin(detail_route) + $setup_margin(eco)}]

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

set setup_wns [lindex [scene_slack $main_scene max] 0]
set hold_wns [tcl::mathfunc::min {*}[lmap scene [scene_names] {
    lindex [scene_slack $scene min] 0
}]]
puts [format "eco: setup WNS %.1f ps against %.1f ps, hold WNS %.1f ps" \
    $setup_wns $eco_setup_margin $hold_wns]

if {$setup_wns < $eco_setup_margin || [dict size [hold_ends $hold_margin(cts)]] > 0} {
    set before [net_pins $block]
    remove_fillers

    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin $eco_setup_margin
    mend_hold $hold_margin(cts)
    detailed_placement
    check_placement -verbose

    # wires of touched nets
    set after [net_pins $block]
    set touched 0
    dict for {name pins} $after {
        if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
            set wire [[$block findNet $name] getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
            incr touched
        }
    }
    puts "eco: $touched nets touched"
    global_route -end_incremental

    detailed_route \
        -bottom_routing_layer   [lindex $signal_layers 0] \
        -top_routing_layer      [lindex $signal_layers end] \
        -droute_end_iter        $detail_route_iterations \
        -output_drc             $build_dir/reports/14_eco_drc.rpt \
        -verbose                1
    check_antennas -report_file $build_dir/reports/14_eco_antennas.rpt

    filler_placement $fill_cells
    check_placement -verbose
    detailed_route -check_only -output_drc $build_dir/reports/14_eco_fill_drc.rpt
} else {
    puts "eco: nothing to repair"
}

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

save_stage 14_eco
write_verilog -remove_cells $fill_cells $build_dir/14_eco.v
read_extraction 14_eco
report_stage 14_eco
