# ---------------------------------------------------------------------------
# clock_paths.tcl    clk paths and late-branch swaps to SLVT
# ---------------------------------------------------------------------------

proc late_arrival {pin} {
    global main_scene
    with_output_to_variable text { report_arrival -scene $main_scene -digits 3 $pin }
    if {![regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
        error "no rising clk arrival at [get_full_name $pin]"
    }
    return $late
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# Nets of the clk tree that no clock gate stands on, with their register
# count; the walk stops at the gates.
proc tree_nets {net} {
    set found {}
    set registers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master]} {
            lappend found {*}[tree_nets [[$inst findITerm Y] getNet]]
        } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* $master]} {
            incr registers
        }
    }
    lappend found [list $net $registers]
    return $found
}

# Register clock pins behind a gate's output.
proc branch_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            lappend pins {*}[branch_pins [[$inst findITerm Y] getNet]]
        } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
            lappend pins [get_pins [$inst getName]/CLK]
        }
    }
    return $pins
}

# The tree nets ranked for a sink whose input is at the given place and
# wants the given arrival; each sink already hung on a net counts 15 ps
# against it, for the load that it adds. The loads' arrivals are taken
# once a round, before any sink moves.
proc rank_nets {x y target hung} {
    global register_tree
    set ranked {}
    foreach entry $register_tree {
        lassign $entry net registers
        if {$registers > 0 || [driver_of $net] eq ""} continue
        set distance 1e9
        foreach load [$net getITerms] {
            lassign [$load getAvgXY] found load_x load_y
            set span [expr {(abs($load_x - $x) + abs($load_y - $y)) / 1000.0}]
            if {$span < $distance} {
                set distance $span
                set nearest $load
            }
        }
        set name [[$nearest getInst] getName]/[[$nearest getMTerm] getName]
        if {![info exists ::load_arrival($name)]} {
            set ::load_arrival($name) [late_arrival [get_pins $name]]
        }
        set arrival $::load_arrival($name)
        set shared [expr {[dict exists $hung [$net getName]] ? [dict get $hung [$net getName]] : 0}]
        set cost [expr {abs($arrival + 0.3 * $distance - $target) + 0.1 * $distance + 15 * $shared}]
        lappend ranked [list $cost $net]
    }
    return [lmap entry [lsort -real -index 0 $ranked] { lindex $entry 1 }]
}

# Register and SRAM clock pins of the clk tree, each with the LVT cells of
# its path from the port, the nearest first.
proc register_paths {net path} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master] || [string match ICG* $master]} {
            set output [expr {[string match ICG* $master] ? "GCLK" : "Y"}]
            set below $path
            if {[string match *_L $master]} {
                set below [linsert $path 0 $inst]
            }
            lappend found {*}[register_paths [[$inst findITerm $output] getNet] $below]
        } elseif {[[$iterm getMTerm] getName] in {CLK clk}} {
            lappend found [list [get_pins [$inst getName]/[[$iterm getMTerm] getName]] $path]
        }
    }
    return $found
}

# Each round takes the nearest LVT cell above every sink later than the
# mean and the bound to SLVT, so a branch moves from its leaves up. A cell
# is left alone when a sink behind it already comes before the mean.
proc swap_late_branches {label rounds bound} {
    global clock_inner_suffix
    set block [ord::get_db_block]
    set total 0
    for {set round 1} {$round <= $rounds} {incr round} {
        set arrivals {}
        set paths [register_paths [$block findNet clk] {}]
        foreach entry $paths {
            lappend arrivals [late_arrival [lindex $entry 0]]
        }
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        array unset earliest
        array unset chosen
        foreach entry $paths arrival $arrivals {
            set path [lindex $entry 1]
            foreach inst $path {
                if {![info exists earliest($inst)] || $arrival < $earliest($inst)} {
                    set earliest($inst) $arrival
                }
            }
            if {$arrival > $mean + $bound && [llength $path] > 0} {
                set chosen([lindex $path 0]) 1
            }
        }
        set swapped 0
        foreach inst [array names chosen] {
            if {$earliest($inst) < $mean} continue
            set cell [get_cells [$inst getName]]
            unset_dont_touch $cell
            replace_cell $cell [regsub {_L$} [[$inst getMaster] getName] $clock_inner_suffix]
            if {[string match ICG* [[$inst getMaster] getName]]} {
                set_dont_touch $cell
            }
            incr swapped
        }
        puts [format "%s: round %d, %d sinks, mean %.1f ps, latest %.1f ps, %d cells to SLVT" \
                  $label $round [llength $arrivals] $mean [tcl::mathfunc::max {*}$arrivals] $swapped]
        incr total $swapped
        if {$swapped == 0} break
    }
    puts "$label: $total cells of late branches in SLVT"
    return $total
}
