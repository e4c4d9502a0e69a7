# ---------------------------------------------------------------------------
# cts.tcl    clock trees, SRAM clock pins, post-tree repair
# ---------------------------------------------------------------------------

source flow/load.tcl
source flow/settings_route.tcl
source flow/clock_paths.tcl
load_route_stage 9_place

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]

# Clock gates of a stronger drive, since the weakest one leaves its whole
# branch late.
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
unset_dont_touch $gates
foreach gate $gates {
    replace_cell $gate $clock_gate_cell
}
set_dont_touch $gates

# ---------------------------------------------------------------------------
# SRAM clock pins off the tree
# ---------------------------------------------------------------------------

# The tree builder would give the SRAMs a short branch of their own from
# the root, balanced at one corner only. Their clock pins are taken off
# before the tree is built and hung on the register tree after it.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
        [$inst findITerm clk] disconnect
    }
}

# ---------------------------------------------------------------------------
# Clock trees
# ---------------------------------------------------------------------------

clock_tree_synthesis \
    -buf_list   $clock_buffers \
    -root_buf   $clock_root_buffer \
    -max_skew   $clock_max_skew \
    -max_slew   $clock_max_slew
set_propagated_clock [all_clocks]

# Inner buffers in SLVT
set nets [list [$block findNet clk]]
set inner 0
while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![string match BUF* $master]} continue
        set output [[$inst findITerm Y] getNet]
        lappend nets $output
        set registers 0
        foreach load [$output getITerms] {
            if {[[$load getMTerm] getName] eq "CLK" && ![string match ICG* [[[$load getInst] getMaster] getName]]} {
                incr registers
            }
        }
        if {$registers == 0} {
            replace_cell [get_cells [$inst getName]] [regsub {_L$} $master $clock_inner_suffix]
            incr inner
        }
    }
}
puts "cts: $inner inner clock buffers in SLVT"

# Trunk on the upper layers
set trunk [clock_trunk_nets $clock_trunk_levels]
set_net_routing -layers $clock_trunk_layers $trunk
puts "cts: [llength $trunk] trunk nets on $clock_trunk_layers"
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# SRAM clock pins and gated branches on the register tree
# ---------------------------------------------------------------------------

set register_tree [tree_nets [$block findNet clk]]

# mean arrival at the registers of no gate, and the leaf stage delay
set arrivals {}
set stages {}
foreach entry $register_tree {
    lassign $entry net registers
    set leaf [driver_of $net]
    if {$registers == 0 || $leaf eq ""} continue
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
            lappend arrivals [late_arrival [get_pins [[$iterm getInst] getName]/CLK]]
        }
    }
    lappend stages [expr {[late_arrival [get_pins [$leaf getName]/Y]] - [late_arrival [get_pins [$leaf getName]/A]]}]
}
set register_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set leaf_stage [expr {[tcl::mathop::+ {*}$stages] / [llength $stages]}]
puts [format "cts: registers of clk at %.1f ps on average, leaf stage %.1f ps" $register_mean $leaf_stage]

# Offset of a hung sink from where it is aimed: an SRAM by its clock pin,
# a gate by up to 16 registers of its branch.
proc sink_offset {sink} {
    global measured aim
    set times [lmap pin $measured($sink) { late_arrival $pin }]
    expr {[tcl::mathop::+ {*}$times] / [llength $times] - $aim($sink)}
}

proc sink_offsets {} {
    global sinks
    estimate_parasitics -placement
    set offsets {}
    foreach sink $sinks {
        dict set offsets $sink [sink_offset $sink]
    }
    return $offsets
}

proc worst_offset {offsets} {
    tcl::mathfunc::max {*}[lmap offset [dict values $offsets] { expr {abs($offset)} }]
}

proc offset_summary {offsets} {
    set values [lmap offset [dict values $offsets] { expr {abs($offset)} }]
    set off [llength [lmap value $values { if {$value > 10} { set value } else continue }]]
    format "%d sinks, %d more than 10 ps off, worst %.1f ps" [llength $values] $off [tcl::mathfunc::max {*}$values]
}

# Each SRAM gets a leaf buffer of its own beside its clock pin, hung on a
# tree net whose arrival, plus the wire to the pin and one leaf stage,
# comes closest to the registers' mean.
set hung {}
set sinks {}
foreach macro $macros {
    set pin [$macro findITerm clk]
    lassign [$pin getAvgXY] found x y
    set aim($macro) $register_mean
    set candidates($macro) [rank_nets $x $y [expr {$aim($macro) - $leaf_stage}] $hung]
    set net [lindex $candidates($macro) 0]
    dict incr hung [$net getName]
    $pin connect $net
    set buffer [insert_buffer -buffer_cell $macro_clock_buffer \
        -load_pins [get_pins [$macro getName]/clk] \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
        -buffer_name sram_clock -net_name sram_clock]
    set input($macro) [[$block findInst [get_full_name $buffer]] findITerm A]
    set measured($macro) [list [get_pins [$macro getName]/clk]]
    lappend sinks $macro
}

# The gates of clk are measured by up to 16 registers of their branch.
set clk_tree_nets [lmap entry $register_tree { [lindex $entry 0] getName }]
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    if {[[[$gate findITerm CLK] getNet] getName] ni $clk_tree_nets} continue
    set pins [branch_pins [[$gate findITerm GCLK] getNet]]
    if {[llength $pins] == 0} continue
    set measured($gate) [lrange $pins 0 15]
    set aim($gate) $register_mean
    lappend sinks $gate
}
set offsets [sink_offsets]
puts "cts: SRAMs hung, [offset_summary $offsets]"

# The estimates miss how the sinks load one another's nets, so each SRAM
# more than 10 ps off is tried on its next five nets. The tree builder
# hangs a gate whose registers are spread wide on a net that is too late
# for its branch, so each gate more than 15 ps off is tried on the first
# three nets ranked for it. A move stands where it brings the sink closer
# to its aim without more sinks over 10 ps off or a worse worst offset.
# The moves load other nets, so the gates get a second round.
proc off_count {offsets} {
    llength [lmap offset [dict values $offsets] { if {abs($offset) > 10} { set offset } else continue }]
}

set moves 0
set moved_gates {}
for {set round 1} {$round <= 2} {incr round} {
    set trials {}
    if {$round == 1} {
        set trials $macros
    }
    array unset ::load_arrival
    dict for {sink offset} $offsets {
        if {$sink in $macros || abs($offset) <= 15} continue
        set input($sink) [$sink findITerm CLK]
        lassign [$input($sink) getAvgXY] found x y
        set target [expr {[late_arrival [get_pins [$sink getName]/CLK]] - $offset}]
        set candidates($sink) [list [$input($sink) getNet] {*}[lrange [rank_nets $x $y $target $hung] 0 2]]
        unset_dont_touch [get_cells [$sink getName]]
        lappend trials $sink
        lappend moved_gates $sink
    }

    foreach sink $trials {
        if {abs([dict get $offsets $sink]) <= 10} continue
        set home [$input($sink) getNet]
        foreach net [lrange $candidates($sink) 1 5] {
            if {$net eq $home} continue
            $input($sink) disconnect
            $input($sink) connect $net
            set trial [sink_offsets]
            if {abs([dict get $trial $sink]) < abs([dict get $offsets $sink])
                && [off_count $trial] <= [off_count $offsets]
                && [worst_offset $trial] <= [worst_offset $offsets]} {
                set offsets $trial
                set home $net
                incr moves
            } else {
                $input($sink) disconnect
                $input($sink) connect $home
            }
        }
    }
}
set_dont_touch [lmap gate [lsort -unique $moved_gates] { get_cells [$gate getName] }]
puts "cts: $moves SRAM clock buffers and gates moved to other tree nets"
detailed_placement
set offsets [sink_offsets]
puts "cts: placed, [offset_summary $offsets]"
dict for {sink offset} $offsets {
    puts [format "cts: %-46s %+.1f ps from its aim" [$sink getName] $offset]
}

# ---------------------------------------------------------------------------
# Late branches in SLVT
# ---------------------------------------------------------------------------

# A gate whose registers spread wide stands near its enable logic, so that
# some of its branch ends late even on the best tree net in reach.
swap_late_branches cts $clock_late_rounds $clock_late_bound

# ---------------------------------------------------------------------------
# Port budgets from the built tree
# ---------------------------------------------------------------------------

# The constraints are read again so that port delays count from the mean
# arrival at the registers (a reference pin) rather than from the edge.
set ::clock_tree_built 1
read_modes

# ---------------------------------------------------------------------------
# Timing repair
# ---------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin(cts)

# Hold repair keeps the tree's setup margin. Without it, the 9,914 hold
# buffers of run r31 took the stage from +97.3 to +43.9 ps. Ends that it
# leaves short are mended on the global routes and by the hold ECO.
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin(cts) -setup_margin $setup_margin(cts)
set_dont_use $hold_cells

detailed_placement
check_placement -verbose

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

estimate_parasitics -placement
report_stage 10_cts
save_stage 10_cts
