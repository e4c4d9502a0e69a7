# ---------------------------------------------------------------------------
# check_views.tcl    released views read by a two-port parent
# ---------------------------------------------------------------------------
# FLOW_SIDE is block, which writes the block's port slacks to FLOW_PORTS, or
# parent, which holds the views in FLOW_VIEWS to them. FLOW_CORNER names the
# corner.

source flow/load.tcl
source flow/settings_route.tcl

foreach name {FLOW_SIDE FLOW_CORNER FLOW_PORTS} {
    if {![info exists env($name)]} {
        puts stderr "check_views: $name is not set"
        exit 2
    }
}
set side $env(FLOW_SIDE)
set corner $env(FLOW_CORNER)
set ports_file $env(FLOW_PORTS)
if {![dict exists $corners $corner]} {
    puts stderr "check_views: no corner $corner in [dict keys $corners]"
    exit 2
}
set kit_corner [dict get $corners $corner]

# A slack of this size or more, or none at all, is an untimed pin.
set untimed 1e20

# ---------------------------------------------------------------------------
# Block, flat on the routed database
# ---------------------------------------------------------------------------

if {$side eq "block"} {
    read_db $build_dir/final/$design.odb
    foreach library [concat $kit_libs($kit_corner) $kit_macro_libs] {
        read_liberty $library
    }
    read_spef $env(FLOW_SPEF)
    set ::clock_tree_built 1
    read_sdc $func_sdc

    set channel [open $ports_file w]

    # The port budgets count from the clock's arrival at one register near
    # the mean, early and late, which the parent adds to its port delays.
    foreach clock {clk tsclk} {
        set edge [at_mean_arrival $clock]
        if {![dict exists $edge -reference_pin]} {
            puts stderr "check_views: $clock has no reference register"
            exit 1
        }
        set pin [dict get $edge -reference_pin]
        with_output_to_variable text { report_arrival -digits 3 $pin }
        if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
            puts stderr "check_views: no arrival of $clock at [get_full_name $pin]"
            exit 1
        }
        puts $channel [format "latency %s %.3f %.3f %s" $clock $early $late [get_full_name $pin]]
    }

    # Each output's clock path shares the top of the tree with the reference
    # register, which the flat timing credits back (16.5 ps at SS on most of
    # them). A parent cannot see that register, so the slacks are read again
    # without the credit, and the parent is held to those.
    set ports {}
    foreach port [get_ports *] {
        if {[get_full_name $port] ni [list clk tsclk $power_net $ground_net]} {
            lappend ports [get_full_name $port]
        }
    }
    foreach name $ports {
        set slack($name) [list [get_property [get_ports $name] slack_max] [get_property [get_ports $name] slack_min]]
    }
    set ::sta_crpr_enabled 0
    foreach name $ports {
        puts $channel [list port $name {*}$slack($name) \
            [get_property [get_ports $name] slack_max] [get_property [get_ports $name] slack_min]]
    }
    close $channel
    exit 0
}

if {$side ne "parent"} {
    puts stderr "check_views: FLOW_SIDE is block or parent, not $side"
    exit 2
}

# ---------------------------------------------------------------------------
# Parent of two ports
# ---------------------------------------------------------------------------

set views $env(FLOW_VIEWS)
set instances {port0 port1}

set faults 0
proc fault {text} {
    puts "check_views: FAIL, $text"
    incr ::faults
}

read_lef $kit_tech_lef
foreach lef $kit_cell_lefs {
    read_lef $lef
}
read_lef $views/$design.lef
foreach library $kit_libs($kit_corner) {
    read_liberty $library
}
read_liberty $views/${design}_$corner.lib

set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
    puts stderr "check_views: $views/$design.lef has no macro $design"
    exit 1
}

# Parent netlist: every port of the block once for each instance, the
# clocks too, so that each clock pin has a driver of its own as in the
# block's constraints.
set widths [dict create]
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set name [$mterm getName]
    set bus $name
    set width 0
    regexp {^(\w+)\[(\d+)\]$} $name -> bus index
    if {[info exists index]} {
        set width [expr {$index + 1}]
        unset index
    }
    if {![dict exists $widths $bus] || [dict get $widths $bus] < $width} {
        dict set widths $bus $width
    }
    set direction($bus) [string tolower [$mterm getIoType]]
}

file mkdir [file dirname $ports_file]/parent
set netlist [file dirname $ports_file]/parent/nic_top.v
set declarations {}
set top_ports {}
set bodies {}
foreach instance $instances {
    set connections {}
    dict for {bus width} $widths {
        set net ${instance}_$bus
        set range [expr {$width > 0 ? "\[[expr {$width - 1}]:0\] " : ""}]
        lappend declarations "  $direction($bus) $range$net;"
        lappend top_ports $net
        lappend connections ".$bus\($net\)"
    }
    lappend bodies "  $design $instance (\n    [join $connections ",\n    "]\n  );"
}
set channel [open $netlist w]
puts $channel "// generated by flow/check_views.tcl"
puts $channel "module nic_top ([join $top_ports {, }]);"
puts $channel [join $declarations \n]
puts $channel [join $bodies \n]
puts $channel endmodule
close $channel

read_verilog $netlist
link_design nic_top
if {[get_lib_cells -quiet */$design] eq ""} {
    fault "no Liberty cell $design in $views/${design}_$corner.lib"
}

# ---------------------------------------------------------------------------
# Abstract
# ---------------------------------------------------------------------------

set die_width  [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set width  [expr {[$master getWidth] / 1000.0}]
set height [expr {[$master getHeight] / 1000.0}]
if {abs($width - $die_width) > 0.001 || abs($height - $die_height) > 0.001} {
    fault [format "outline %.3f x %.3f um, the die is %.3f x %.3f um" $width $height $die_width $die_height]
}

set expected_sides {}
foreach bus $bus_order {
    foreach name $bus_pins($bus) {
        dict set expected_sides $name [list north $north_layers]
    }
}
foreach name $west_pins {
    dict set expected_sides $name [list west $side_layers]
}
foreach name $east_pins {
    dict set expected_sides $name [list east $side_layers]
}

proc edge_of {box width height} {
    lassign $box x1 y1 x2 y2
    if {abs($y2 - $height) < 0.001} { return north }
    if {abs($y1) < 0.001} { return south }
    if {abs($x1) < 0.001} { return west }
    if {abs($x2 - $width) < 0.001} { return east }
    return inside
}

set supplies {}
set signal_pins 0
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set layers {}
    set boxes {}
    foreach mpin [$mterm getMPins] {
        foreach geometry [$mpin getGeometry] {
            lappend layers [[$geometry getTechLayer] getName]
            lappend boxes [lmap value [list [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]] {
                expr {$value / 1000.0}
            }]
        }
    }
    if {[llength $boxes] == 0} {
        fault "pin $name has no shape"
        continue
    }
    if {[$mterm getSigType] in {POWER GROUND}} {
        dict set supplies $name [list [$mterm getSigType] [lsort -unique $layers] [llength $boxes]]
        continue
    }
    incr signal_pins
    regsub {\[\d+\]$} $name {} bus
    if {![dict exists $expected_sides $bus]} {
        fault "pin $name is not in the pin plan"
        continue
    }
    lassign [dict get $expected_sides $bus] edge allowed
    foreach box $boxes layer $layers {
        if {[edge_of $box $width $height] ne $edge} {
            fault "pin $name lies on the [edge_of $box $width $height] edge, not the $edge edge"
        }
        if {$layer ni $allowed} {
            fault "pin $name is on $layer, not on [join $allowed { or }]"
        }
    }
}

foreach {net use} [list $power_net POWER $ground_net GROUND] {
    if {![dict exists $supplies $net]} {
        fault "no supply pin $net"
        continue
    }
    lassign [dict get $supplies $net] found layers straps
    if {$found ne $use || $layers ne "M9"} {
        fault "supply pin $net is $found on $layers, not $use on M9"
    }
}

set obstructed {}
foreach box [$master getObstructions] {
    if {![$box isVia]} {
        lappend obstructed [[$box getTechLayer] getName]
    }
}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    if {$layer ni $obstructed} {
        fault "no obstruction on $layer"
    }
}

# Two instances side by side, clear of each other, and every pin reachable.
set gap 21.6
initialize_floorplan -site $site \
    -die_area [list 0 0 [expr {2 * $width + 3 * $gap}] [expr {$height + 2 * $gap}]] \
    -core_area [list $core_margin $core_margin \
                    [expr {2 * $width + 3 * $gap - $core_margin}] [expr {$height + 2 * $gap - $core_margin}]]
source $kit_tracks
place_inst -name port0 -location [list $gap $gap] -status FIXED
place_inst -name port1 -location [list [expr {2 * $gap + $width}] $gap] -status FIXED
if {[catch {pin_access}]} {
    fault "pins without access at the parent"
}

puts [format "check_views: abstract %.3f x %.3f um, %d signal pins, supplies %s, obstructions on %s" \
    $width $height $signal_pins [dict keys $supplies] [join [lsort -unique $obstructed] { }]]

# ---------------------------------------------------------------------------
# Parent constraints
# ---------------------------------------------------------------------------

# Block's port slacks and the clock arrival of its budgets
if {![file exists $ports_file]} {
    puts stderr "check_views: $ports_file is missing"
    exit 1
}
set block_slack [dict create]
set channel [open $ports_file]
while {[gets $channel line] >= 0} {
    switch [lindex $line 0] {
        latency { set latency([lindex $line 1]) [lrange $line 2 3] }
        port    { dict set block_slack [lindex $line 1] [lrange $line 2 5] }
    }
}
close $channel
foreach clock {clk tsclk} {
    if {![info exists latency($clock)]} {
        puts stderr "check_views: $ports_file gives no latency of $clock"
        exit 1
    }
}

create_clock -name clk   -period 1142.8 [get_ports {port0_clk port1_clk}]
create_clock -name tsclk -period 6400.0 [get_ports {port0_tsclk port1_tsclk}]
set_clock_uncertainty -setup 35 [get_clocks {clk tsclk}]
set_clock_uncertainty -hold  8  [get_clocks {clk tsclk}]
set_propagated_clock [all_clocks]

# Boundary environment of the block, at each parent port
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# Port budgets of the specification, ps outside the block. Each counts from
# the clock at a register of the block near the mean arrival. An input
# launches late for setup and early for hold, and an output is captured
# early for setup and late for hold.
set budgets {
    clk    400    {req_valid req_data req_ready}
    clk    515    {dma_valid dma_data dma_ready}
    clk    460    {cpl_valid cpl_data cpl_ready}
    clk    460    {ack_valid ack_data ack_ready}
    clk    571.4  {rst_n scan_en scan_in scan_out}
    tsclk  3200   {ts_time ts_rst_n}
}
foreach instance $instances {
    foreach {clock budget buses} $budgets {
        lassign $latency($clock) early late
        foreach bus $buses {
            set ports [get_ports -quiet ${instance}_$bus*]
            if {$bus in {scan_in scan_out}} {
                set ports [get_ports -quiet [lmap chain {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14} {
                    format {%s_%s[%d]} $instance $bus $chain
                }]]
            }
            if {$direction($bus) eq "input"} {
                set_input_delay -clock $clock -max [expr {$budget + $late}] $ports
                set_input_delay -clock $clock -min $early $ports
            } else {
                set_output_delay -clock $clock -max [expr {$budget - $early}] $ports
                set_output_delay -clock $clock -min [expr {-$late}] $ports
            }
        }
    }

    # Chain 15 shifts on tsclk.
    lassign $latency(tsclk) early late
    set_input_delay  -clock tsclk -max [expr {3200 + $late}] [get_ports ${instance}_scan_in\[15\]]
    set_input_delay  -clock tsclk -min $early [get_ports ${instance}_scan_in\[15\]]
    set_output_delay -clock tsclk -max [expr {3200 - $early}] [get_ports ${instance}_scan_out\[15\]]
    set_output_delay -clock tsclk -min [expr {-$late}] [get_ports ${instance}_scan_out\[15\]]

    set_case_analysis 0 [get_ports ${instance}_scan_en]
}

# ---------------------------------------------------------------------------
# Port slacks, parent against block
# ---------------------------------------------------------------------------

# Within 1% of the block's slack or 0.5 ps, whichever is larger.
proc agrees {block parent} {
    expr {abs($parent - $block) <= max(0.5, 0.01 * abs($block))}
}
proc timed {value} {
    expr {[string is double -strict $value] && abs($value) < $::untimed}
}

set compared 0
set worst_difference 0.0
foreach check {setup hold} {
    foreach column {credited block parent} {
        set worst($check,$column) $untimed
    }
}
dict for {name slacks} $block_slack {
    foreach instance $instances {
        set pin [get_pins -quiet $instance/$name]
        if {$pin eq ""} {
            fault "$instance/$name is missing from the abstract"
            continue
        }
        foreach check {setup hold} property {slack_max slack_min} credited [lrange $slacks 0 1] block [lrange $slacks 2 3] {
            set parent [get_property $pin $property]
            if {![timed $block] && ![timed $parent]} continue
            if {![timed $parent]} {
                fault [format "%s/%s %s: block %.2f ps, parent untimed (arc missing)" $instance $name $check $block]
                continue
            }
            if {![timed $block]} {
                fault [format "%s/%s %s: block untimed, parent %.2f ps" $instance $name $check $parent]
                continue
            }
            incr compared
            set worst_difference [expr {max($worst_difference, abs($parent - $block))}]
            foreach column {credited block parent} {
                set worst($check,$column) [expr {min($worst($check,$column), [set $column])}]
            }
            if {![agrees $block $parent]} {
                fault [format "%s/%s %s: block %.2f ps, parent %.2f ps" $instance $name $check $block $parent]
            }
        }
    }
}

puts [format "check_views: %s corner, clk arrival %.1f to %.1f ps, tsclk %.1f to %.1f ps" \
    $corner {*}$latency(clk) {*}$latency(tsclk)]
foreach check {setup hold} {
    puts [format "check_views: %s %-5s worst port slack, block %8.2f ps (%.2f with credit), parent %8.2f ps" \
        $corner $check $worst($check,block) $worst($check,credited) $worst($check,parent)]
}
puts [format "check_views: %d port slacks compared, largest difference %.2f ps" $compared $worst_difference]
if {$compared == 0} {
    fault "no port slack was compared"
}

if {$faults} {
    puts "check_views: FAIL, $faults faults"
    exit 1
}
puts "check_views: PASS"
