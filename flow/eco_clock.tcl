# ---------------------------------------------------------------------------
# eco_clock.tcl    clk tree repair on the routed block
# ---------------------------------------------------------------------------

source flow/load.tcl
source flow/settings_route.tcl
source flow/clock_paths.tcl
set ::clock_tree_built 1
load_route_stage 14_eco

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]
file mkdir $build_dir/reports

# This stage times on the extraction with the cuts' resistance, as the
# ECO stages do.
foreach {via resistance} $via_resistance {
    [[ord::get_db_tech] findLayer $via] setResistance [expr {$resistance * 1000.0}]
}

proc read_stage_extraction {} {
    global build_dir kit_rc_rules
    extract_parasitics -ext_model_file $kit_rc_rules
    write_spef $build_dir/15_eco_clock.spef
    foreach scene [scene_names] {
        read_spef -corner $scene $build_dir/15_eco_clock.spef
    }
}

read_stage_extraction
read_modes
report_stage 15_eco_clock_before

# ---------------------------------------------------------------------------
# Late branches
# ---------------------------------------------------------------------------

# Routing adds wire that the tree's estimates do not foresee, mostly on
# gated branches, so the swap of the tree stage is run again on the
# extracted arrivals, in up to four rounds. An SLVT cell has the layout of
# its LVT twin but for the threshold layers, so no wire changes. The swap
# only brings clocks earlier, and the hold ECO after it mends the ends that
# the earlier launches take hold from.
swap_late_branches eco_clock 4 $clock_late_bound

# ---------------------------------------------------------------------------
# Late gates on other tree nets
# ---------------------------------------------------------------------------

proc sink_spread {} {
    set arrivals [lmap entry [register_paths [[ord::get_db_block] findNet clk] {}] {
        late_arrival [lindex $entry 0]
    }]
    list [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
        [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]
}

proc branch_mean {gate} {
    set pins [branch_pins [[$gate findITerm GCLK] getNet]]
    set times [lmap pin $pins { late_arrival $pin }]
    expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

# A gate whose branch stays late with every cell above it in SLVT hangs on
# a net that routing laid long: in run r39 the gate of ROB bank 2 entry 2
# took 66 ps for its stage, behind a net of 176 um with 43 V6 cuts. Each such
# gate is tried on the tree nets ranked for it, one at a time, with the
# two nets routed again and the block extracted. A move stands where the
# branch comes more than 2 ps nearer the mean, with neither a later latest
# sink nor a wider spread.
set clock_gate_bound  15
set clock_gate_trials 3
set register_tree [tree_nets [$block findNet clk]]
set clk_tree_nets [lmap entry $register_tree { [lindex $entry 0] getName }]
lassign [sink_spread] mean earliest latest
set late_gates {}
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    if {[[[$gate findITerm CLK] getNet] getName] ni $clk_tree_nets} continue
    if {[llength [branch_pins [[$gate findITerm GCLK] getNet]]] == 0} continue
    set offset [expr {[branch_mean $gate] - $mean}]
    if {$offset > $clock_gate_bound} {
        lappend late_gates [list $offset $gate]
    }
}
puts [format "eco_clock: mean %.1f ps, earliest %.1f ps, latest %.1f ps, %d gates more than %d ps late" \
          $mean $earliest $latest [llength $late_gates] $clock_gate_bound]

set moves 0
foreach entry [lsort -real -decreasing -index 0 $late_gates] {
    lassign $entry offset gate
    set input [$gate findITerm CLK]
    set home [$input getNet]
    lassign [$input getAvgXY] found x y
    set target [expr {[late_arrival [get_pins [$gate getName]/CLK]] - $offset}]
    array unset ::load_arrival
    set tried 0
    foreach net [rank_nets $x $y $target {}] {
        if {$net eq $home} continue
        if {[incr tried] > $clock_gate_trials} break
        begin_trial
        global_route -start_incremental
        set cell [get_cells [$gate getName]]
        unset_dont_touch $cell
        $input disconnect
        $input connect $net
        set_dont_touch $cell
        foreach touched [list $home $net] {
            set wire [$touched getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
        global_route -end_incremental
        detailed_route \
            -bottom_routing_layer   [lindex $signal_layers 0] \
            -top_routing_layer      [lindex $signal_layers end] \
            -droute_end_iter        $detail_route_iterations \
            -verbose                0
        read_stage_extraction
        lassign [sink_spread] trial_mean trial_earliest trial_latest
        set trial_offset [expr {[branch_mean $gate] - $trial_mean}]
        set kept [expr {abs($trial_offset) < abs($offset) - 2 && $trial_latest <= $latest
                        && $trial_latest - $trial_earliest <= $latest - $earliest}]
        puts [format "eco_clock: %s on %s, %+.1f ps from the mean, was %+.1f, latest %.1f ps, spread %.1f ps, %s" \
                  [$gate getName] [$net getName] $trial_offset $offset $trial_latest \
                  [expr {$trial_latest - $trial_earliest}] [expr {$kept ? "kept" : "undone"}]]
        if {$kept} {
            end_trial -keep
            lassign [list $trial_mean $trial_earliest $trial_latest] mean earliest latest
            incr moves
            break
        }
        end_trial -undo
    }
}
puts "eco_clock: $moves gates moved to other tree nets"

# Port budgets count from the mean arrival, which the swap moved.
read_stage_extraction
read_modes
detailed_route -check_only -output_drc $build_dir/reports/15_eco_clock_drc.rpt
check_antennas -report_file $build_dir/reports/15_eco_clock_antennas.rpt

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

save_stage 15_eco_clock
write_verilog -remove_cells $fill_cells $build_dir/15_eco_clock.v
report_stage 15_eco_clock
