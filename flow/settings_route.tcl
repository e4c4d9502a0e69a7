# ---------------------------------------------------------------------------
# settings_route.tcl    settings and shared steps after placement
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Scenes
# ---------------------------------------------------------------------------

# Setup is repaired at the slow corner and hold at both, in every mode.
# The macros have a typical view only, which serves both corners.
set modes {
    func   constraints/func.sdc
    shift  constraints/shift.sdc
}
set corners {
    slow   SS
    fast   FF
}
set main_scene          func_slow

proc read_scene_libraries {} {
    global kit_libs kit_macro_libs corners

    # LVT first: it sets the units of the session (ps, fF).
    foreach {corner kit_corner} $corners {
        foreach library $kit_libs($kit_corner) {
            read_liberty $library
        }
    }
    foreach library $kit_macro_libs {
        read_liberty $library
    }
}

proc read_modes {} {
    global modes signal_wire_layers clock_wire_layer repair_dont_use

    source flow/layer_rc.tcl
    set_wire_rc -signal -layers $signal_wire_layers
    set_wire_rc -clock -layer $clock_wire_layer

    foreach {mode sdc} $modes {
        read_sdc -mode $mode $sdc
    }
    set_mode [lindex $modes 0]
    set_dont_use $repair_dont_use
}

proc define_scenes {} {
    global modes corners kit_libs kit_macro_libs
    foreach {mode sdc} $modes {
        foreach {corner kit_corner} $corners {
            define_scene ${mode}_$corner -mode $mode -liberty [concat $kit_libs($kit_corner) $kit_macro_libs]
        }
    }
    set_mode [lindex $modes 0]
}

proc scene_names {} {
    global modes corners
    set names {}
    foreach {mode sdc} $modes {
        foreach {corner kit_corner} $corners {
            lappend names ${mode}_$corner
        }
    }
    return $names
}

proc load_route_stage {stage} {
    global build_dir
    read_db $build_dir/$stage.odb
    router_settings
    read_scene_libraries
    read_modes
    define_scenes
}

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

# The tree is kept within 40 ps of skew, which leaves 10 ps of the 50 ps
# budget for routing. 60 ps is the clock slew limit at the registers at the
# typical corner.
set clock_max_skew      40
set clock_max_slew      60

# Only the fast buffers build the tree: at SS and 23 fF a BUFx12f takes
# 27 ps, where a BUFx12 takes 34 and a BUFx8 39, for twice their input
# capacitance. The ICGx8DC takes 24 ps at 11.5 fF against 36 ps for the
# ICGx5.
set clock_buffers       {BUFx24_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer   BUFx24_ASAP7_75t_L
set macro_clock_buffer  BUFx12f_ASAP7_75t_L
set clock_gate_cell     ICGx8DC_ASAP7_75t_L

# Buffers ahead of the gates that drive no register are swapped for their
# SLVT twins after the tree is built. They are about 150 cells shared by
# many registers each, and the swap took about 37 ps off the mean insertion
# delay. Leaves and gates stay LVT but on late branches.
set clock_inner_suffix  _SL

# Registers more than 10 ps (late arrival at SS) past the mean of the
# registers have the LVT cells above them taken to SLVT, one level a round.
set clock_late_bound    10
set clock_late_rounds   3

# The nets of the first levels below the clk port cross half the core and
# are routed on M6 and M7, which have two thirds of the resistance of M4
# and M5.
set clock_trunk_levels  3
set clock_trunk_layers  M6-M7

# Nets driven by the buffers of the clk tree down to the given level.
proc clock_trunk_nets {levels} {
    set nets [list [[[ord::get_db_block] findBTerm clk] getNet]]
    set found {}
    for {set level 0} {$level < $levels} {incr level} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                if {![string match BUF* [[$inst getMaster] getName]]} continue
                lappend next [[$inst findITerm Y] getNet]
            }
        }
        set nets $next
        lappend found {*}$next
    }
    return [lmap net $found { get_nets [$net getName] }]
}

# The kit's delay cells, shortest first, serve hold repair alone.
set hold_cells          {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

# Over the macro row only M5 to M7 are free, and M6 is the one horizontal
# layer there, so M6 keeps all its tracks; M2 gives a quarter to pin access.
set global_route_adjustment {
    M2  0.25
    M3  0.20
    M4  0.20
    M5  0.10
    M6  0.00
    M7  0.10
}
set detail_route_iterations  64

# On routes, repair_timing -hold also pads every end that meets hold
# narrowly: it took 1,000 to 1,400 cells on the first global routes for
# 30 to 120 failing ends. There the failing ends get delay cells of their
# own instead, one a round, sized by what each lacks (the kit's delay
# cells give about 10, 16, 23 and 31 ps at the fast corner).
set hold_mend_step      7

# A delay cell is about six times slower at the slow corner than at the fast
# one (an HB3xp67 behind a weak driver gave 23 and 143 ps, and took an SRAM
# address from +3 to -50 ps of setup). An end whose setup cannot carry that
# gets a plain buffer, about 2.5 times slower, one a round.
set hold_cell_ratio     6
set hold_buffer         BUFx2_ASAP7_75t_L
set hold_buffer_ratio   3
set hold_mend_rounds    8

# SRAM inputs are mended to 8 ps beyond the margin, because the sign-off
# timer read their hold at the fast corner up to 8 ps worse than the
# router's timer did on the same parasitics.
set sram_hold_extra     8

# Hold ends under the margin, SRAM inputs under the margin and their
# extra, each with what it lacks at its worst scene.
proc hold_ends {margin} {
    global sram_hold_extra
    set ends {}
    foreach scene [scene_names] {
        foreach end [find_timing_paths -scenes $scene -path_delay min \
                         -slack_max [expr {$margin + $sram_hold_extra}] \
                         -group_path_count 100000 -endpoint_path_count 1] {
            set pin [get_property $end endpoint]
            set name [get_full_name $pin]
            set aim $margin
            set cell [get_cells -quiet -of_objects $pin]
            if {$cell ne "" && [get_property $cell is_memory]} {
                set aim [expr {$margin + $sram_hold_extra}]
            }
            set lack [expr {$aim - [get_property $end slack]}]
            if {$lack <= 0} continue
            if {![dict exists $ends $name] || $lack > [lindex [dict get $ends $name] 1]} {
                dict set ends $name [list $pin $lack]
            }
        }
    }
    return $ends
}

# Worst setup slack into a pin over every scene; a pin that no scene times
# for setup (the scan enable of a flop in mode func) has a whole period.
proc setup_slack {pin} {
    set worst 1e9
    foreach scene [scene_names] {
        foreach path [find_timing_paths -scenes $scene -path_delay max -to $pin] {
            set worst [expr {min($worst, [get_property $path slack])}]
        }
    }
    return $worst
}

proc mend_hold {margin} {
    global hold_cells hold_mend_step hold_mend_rounds main_scene
    global hold_cell_ratio hold_buffer hold_buffer_ratio
    unset_dont_use $hold_cells
    set total 0
    for {set round 1} {$round <= $hold_mend_rounds} {incr round} {
        set ends [hold_ends $margin]
        if {[dict size $ends] == 0} break
        set added 0
        dict for {name entry} $ends {
            lassign $entry pin lack
            if {[get_ports -quiet $name] ne ""} {
                puts [format "mend_hold: output %s lacks %.1f ps of hold" $name $lack]
                continue
            }
            set setup [setup_slack $pin]
            if {$setup >= $hold_cell_ratio * $lack} {
                set cell [lindex $hold_cells [expr {min([llength $hold_cells] - 1, int($lack / $hold_mend_step))}]]
            } elseif {$setup >= $hold_buffer_ratio * $lack} {
                set cell $hold_buffer
            } else {
                puts [format "mend_hold: %s lacks %.1f ps of hold and has %.1f ps of setup" $name $lack $setup]
                continue
            }
            insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name hold_mend -net_name hold_mend
            incr added
        }
        puts "mend_hold: round $round, [dict size $ends] ends short of hold, $added delay cells"
        incr total $added
        if {$added == 0} break
    }
    set_dont_use $hold_cells
    puts "mend_hold: $total delay cells, [dict size [hold_ends $margin]] ends left short of hold"
}

# ---------------------------------------------------------------------------
# Fill
# ---------------------------------------------------------------------------

# Each flavour's own fill, so that the implant of a gap matches its row.
set fill_cells {
    DECAPx10_ASAP7_75t_L  DECAPx6_ASAP7_75t_L  DECAPx4_ASAP7_75t_L
    DECAPx2_ASAP7_75t_L   DECAPx1_ASAP7_75t_L  FILLER_ASAP7_75t_L
    FILLERxp5_ASAP7_75t_L
    DECAPx10_ASAP7_75t_SL DECAPx6_ASAP7_75t_SL DECAPx4_ASAP7_75t_SL
    DECAPx2_ASAP7_75t_SL  DECAPx1_ASAP7_75t_SL FILLER_ASAP7_75t_SL
    FILLERxp5_ASAP7_75t_SL
}


# ---------------------------------------------------------------------------
# Stage reports
# ---------------------------------------------------------------------------

# Worst slack and total negative slack of one scene and side, in ps.
proc scene_slack {scene side} {
    set ends [find_timing_paths -scenes $scene -path_delay $side -sort_by_slack \
                  -group_path_count 100000 -endpoint_path_count 1]
    set worst 1e9
    set total 0.0
    foreach end $ends {
        set slack [get_property $end slack]
        set worst [expr {min($worst, $slack)}]
        if {$slack < 0} {
            set total [expr {$total + $slack}]
        }
    }
    return [list $worst $total]
}

# One line a scene in STAGE.slack, which the margin check reads, and the
# worst paths of the main scene beside it.
proc report_stage {stage} {
    global build_dir main_scene
    file mkdir $build_dir/reports
    set channel [open $build_dir/reports/$stage.slack w]
    puts $channel [format "# %-10s %10s %12s %10s %12s" scene setup_wns setup_tns hold_wns hold_tns]
    foreach scene [scene_names] {
        lassign [scene_slack $scene max] setup_wns setup_tns
        lassign [scene_slack $scene min] hold_wns hold_tns
        puts $channel [format "%-12s %10.1f %12.1f %10.1f %12.1f" $scene $setup_wns $setup_tns $hold_wns $hold_tns]
        puts [format "%s: %-10s setup WNS %8.1f ps TNS %10.1f ps, hold WNS %8.1f ps TNS %10.1f ps" \
                  $stage $scene $setup_wns $setup_tns $hold_wns $hold_tns]
    }
    close $channel

    report_design_area
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    report_clock_skew -scenes $main_scene
    report_checks -scenes $main_scene -path_delay max -group_path_count 20 -format end \
        > $build_dir/reports/${stage}_endpoints.txt
    report_checks -scenes $main_scene -path_delay max -group_path_count 3 -fields {fanout cap slew} \
        > $build_dir/reports/${stage}_paths.txt
    report_checks -path_delay min -group_path_count 20 -format end \
        > $build_dir/reports/${stage}_hold.txt
}
