# ---------------------------------------------------------------------------
# eco_hold.tcl    hold ECO on the routed block for the parent
# ---------------------------------------------------------------------------

source flow/load.tcl
source flow/settings_route.tcl
set ::clock_tree_built 1
load_route_stage 15_eco_clock

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]
file mkdir $build_dir/reports

# This stage times on the extraction that sign-off makes, with the cuts'
# resistance, which the technology LEF leaves out.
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

read_extraction 16_eco_hold_before
report_stage 16_eco_hold_before

# ---------------------------------------------------------------------------
# Hold margin
# ---------------------------------------------------------------------------

set eco_hold_margin $hold_margin(eco)

# Each end gets one delay cell or buffer, chosen by the setup slack that
# it has to give. An HB1xp67 of the final layout of run r10 took 45 ps on
# average at the slow corner and 163 ps at most, a BUFx2 26 and 57 ps.
set eco_hold_cells {
    HB1xp67_ASAP7_75t_L 170
    BUFx2_ASAP7_75t_L    70
}

set ends [hold_ends $eco_hold_margin]
puts "eco_hold: [dict size $ends] ends under $eco_hold_margin ps of hold"

if {[dict size $ends] > 0} {
    set before [net_pins $block]
    remove_fillers
    global_route -start_incremental
    unset_dont_use [lmap {master cost} $eco_hold_cells {set master}]

    # One cell an end a round, so that an end is judged again on the cell
    # that it got.
    for {set round 1} {$round <= 3 && [dict size $ends] > 0} {incr round} {
        set added 0
        set skipped 0
        dict for {name entry} $ends {
            lassign $entry pin lack
            if {[get_ports -quiet $name] ne ""} {
                puts [format "eco_hold: output %s lacks %.1f ps of hold" $name $lack]
                incr skipped
                continue
            }
            set setup [setup_slack $pin]
            set cell ""
            foreach {master cost} $eco_hold_cells {
                if {$setup >= $cost} {
                    set cell $master
                    break
                }
            }
            if {$cell eq ""} {
                puts [format "eco_hold: %s lacks %.1f ps of hold and has %.1f ps of setup" $name $lack $setup]
                incr skipped
                continue
            }
            insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name eco_hold -net_name eco_hold
            incr added
        }
        puts "eco_hold: round $round, $added cells added, $skipped ends left"
        if {$added == 0} break
        set ends [hold_ends $eco_hold_margin]
    }
    set_dont_use $hold_cells

    repair_design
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
    puts "eco_hold: $touched nets touched"
    global_route -end_incremental

    detailed_route \
        -bottom_routing_layer   [lindex $signal_layers 0] \
        -top_routing_layer      [lindex $signal_layers end] \
        -droute_end_iter        $detail_route_iterations \
        -output_drc             $build_dir/reports/16_eco_hold_drc.rpt \
        -verbose                1
    check_antennas -report_file $build_dir/reports/16_eco_hold_antennas.rpt

    filler_placement $fill_cells
    check_placement -verbose
    detailed_route -check_only -output_drc $build_dir/reports/16_eco_hold_fill_drc.rpt
}

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

save_stage 16_eco_hold
write_verilog -remove_cells $fill_cells $build_dir/16_eco_hold.v
read_extraction 16_eco_hold
report_stage 16_eco_hold
puts "eco_hold: [dict size [hold_ends $eco_hold_margin]] ends under $eco_hold_margin ps of hold after the ECO"
