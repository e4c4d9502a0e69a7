# ---------------------------------------------------------------------------
# check_floorplan.tcl    placed design against floorplan and scan targets
# ---------------------------------------------------------------------------
# FLOW_DEF names the placed layout.

source flow/settings.tcl
source $build_dir/kit/kit.tcl

if {![info exists env(FLOW_DEF)]} {
    puts stderr "check_floorplan: FLOW_DEF is not set"
    exit 2
}
read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $kit_macro_lefs] {
    read_lef $lef
}
read_def $env(FLOW_DEF)

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set faults {}

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

proc fault {text} {
    lappend ::faults $text
}

set die [$block getDieArea]
set core [$block getCoreArea]

# ---------------------------------------------------------------------------
# Outline and utilization
# ---------------------------------------------------------------------------

set width [um [$core dx]]
set height [um [$core dy]]
if {abs($width - $core_width) > 0.001 || abs($height - $core_height) > 0.001} {
    fault [format "outline: core %.3f x %.3f um, settings %.3f x %.3f um" $width $height $core_width $core_height]
}
set aspect [expr {$width / $height}]
if {abs($aspect - $aspect_target) > 0.1} {
    fault [format "outline: aspect %.2f, target %.1f long side north" $aspect $aspect_target]
}

# Fill and decap cells of a finished layout are left out of the area.
set area 0.0
set std_cells {}
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
    } else {
        lappend std_cells $inst
    }
}
set utilization [expr {$area / ($width * $height)}]
lassign $utilization_limits least most
puts [format "check_floorplan: utilization %.1f%% (start %.0f%%, window %.0f%% to %.0f%%)" \
    [expr {100 * $utilization}] [expr {100 * $start_utilization}] [expr {100 * $least}] [expr {100 * $most}]]
if {$utilization < $least || $utilization > $most} {
    fault [format "utilization: %.1f%% outside %.0f%% to %.0f%%" [expr {100 * $utilization}] \
        [expr {100 * $least}] [expr {100 * $most}]]
}

# ---------------------------------------------------------------------------
# Macros and keep-outs
# ---------------------------------------------------------------------------

set row_y [$core yMin]
set macro_boxes {}
foreach inst [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $macros] {
    set box [$inst getBBox]
    lappend macro_boxes [list $inst [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$box yMin] != $row_y} {
        fault "macro: [$inst getName] is not flush with the south core edge"
    }
}
set index 0
foreach entry $macro_boxes {
    lassign $entry inst x0 y0 x1 y1
    set wanted [lindex $macro_pair_orient [expr {$index % 2}]]
    if {[$inst getOrient] ne $wanted} {
        fault "macro: [$inst getName] stands [$inst getOrient], its place in the pair wants $wanted"
    }
    # The pin edge faces a channel: west for the upright macro, east for the mirrored one.
    if {$index % 2 == 0} {
        set gap [expr {$index == 0 ? $x0 - [$core xMin] : $x0 - [lindex $macro_boxes [expr {$index - 1}] 3]}]
    } else {
        set gap [expr {$index == [llength $macro_boxes] - 1 ? [$core xMax] - $x1 : [lindex $macro_boxes [expr {$index + 1}] 1] - $x1}]
    }
    if {[um $gap] < $macro_channel_min} {
        fault [format "macro: the pins of %s face a channel of %.2f um" [$inst getName] [um $gap]]
    }
    incr index
}

# group order west to east
set sequence {}
foreach entry $macro_boxes {
    set inst [lindex $entry 0]
    set group ""
    foreach {name cell pattern} $macro_groups {
        if {[[$inst getMaster] getName] eq $cell && [regexp $pattern [$inst getName]]} {
            set group $name
        }
    }
    if {$group eq ""} {
        fault "macro: [$inst getName] belongs to no macro group"
    }
    if {[lindex $sequence end] ne $group} {
        lappend sequence $group
    }
}
if {$sequence ne {rob atomic rob context}} {
    fault "macro: groups run [join $sequence {, }] from west to east"
}

lassign $macro_halo halo_x halo_y
set halo_x [expr {round($halo_x * $dbu)}]
set halo_y [expr {round($halo_y * $dbu)}]
set intruders 0
foreach inst $std_cells {
    set box [$inst getBBox]
    foreach entry $macro_boxes {
        lassign $entry macro x0 y0 x1 y1
        if {[$box xMin] < $x1 + $halo_x && $x0 - $halo_x < [$box xMax]
            && [$box yMin] < $y1 + $halo_y && $y0 - $halo_y < [$box yMax]} {
            if {[incr intruders] <= 5} {
                fault "keep-out: [$inst getName] stands inside the halo of [$macro getName]"
            }
        }
    }
}
if {$intruders > 5} {
    fault "keep-out: [expr {$intruders - 5}] more cells inside macro halos"
}

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

# Returns {edge x y layer} of a port's first pin.
proc pin_place {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        fault "pins: no port $name"
        return {}
    }
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        fault "pins: $name has no pin"
        return {}
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set die [[ord::get_db_block] getDieArea]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$box yMax] == [$die yMax]} {
        set edge north
    } elseif {[$box xMin] == [$die xMin]} {
        set edge west
    } elseif {[$box xMax] == [$die xMax]} {
        set edge east
    } elseif {[$box yMin] == [$die yMin]} {
        set edge south
    } else {
        set edge inside
    }
    return [list $edge $x $y [[$box getTechLayer] getName]]
}

proc port_bits {name} {
    set ports {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set port [$bterm getName]
        if {$port eq $name} {
            lappend ports [list -1 $port]
        } elseif {[regexp "^${name}\\\[(\[0-9\]+)\\\]$" $port -> bit]} {
            lappend ports [list $bit $port]
        }
    }
    return [lmap entry [lsort -integer -index 0 $ports] {lindex $entry 1}]
}

set previous_x -1
foreach bus $bus_order {
    set ports {}
    foreach name $bus_pins($bus) {
        lappend ports {*}[port_bits $name]
    }
    foreach port $ports {
        set place [pin_place $port]
        if {![llength $place]} continue
        lassign $place edge x y layer
        if {$edge ne "north"} {
            fault "pins: $port of bus $bus is on the $edge edge"
        }
        if {$layer ni $north_layers} {
            fault "pins: $port is on $layer"
        }
        if {$x <= $previous_x} {
            fault "pins: $port is not east of the pin before it"
        }
        set previous_x $x
    }
}
foreach {edge names} [list west $west_pins east $east_pins] {
    foreach name $names {
        foreach port [port_bits $name] {
            set place [pin_place $port]
            if {[llength $place] && [lindex $place 0] ne $edge} {
                fault "pins: $port is on the [lindex $place 0] edge, not the $edge"
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set level [[$box getTechLayer] getRoutingLevel]
            if {$level > [[[ord::get_db_tech] findLayer [lindex $signal_layers end]] getRoutingLevel]} {
                fault "pins: [$bterm getName] is above [lindex $signal_layers end]"
            }
        }
    }
}

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------

proc clock_port {iterm} {
    for {set step 0} {$step < 64} {incr step} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver $other }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set iterm [$inst findITerm CLK]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set iterm [$inst findITerm A]
        } else {
            return ""
        }
        if {$iterm eq "NULL"} { return "" }
    }
    return ""
}

# The scan input pins on a net, looked for through the buffers and inverter
# pairs that repair puts in.
proc scan_loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI"} {
            lappend found $inst
        } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            set out [$inst findITerm Y]
            if {[$out getNet] ne "NULL"} {
                lappend found {*}[scan_loads [$out getNet]]
            }
        }
    }
    return $found
}

proc reaches_port {net port} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $port} { return 1 }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            set out [[$inst findITerm Y] getNet]
            if {$out ne "NULL" && [reaches_port $out $port]} { return 1 }
        }
    }
    return 0
}

array set seen {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set clock [expr {$chain == $scan_slow_chain ? $scan_slow_clock : $scan_fast_clock}]
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        fault "scan: scan_in\[$chain\] drives nothing"
        continue
    }
    set net [$bterm getNet]
    set length 0
    set last ""
    while {1} {
        set next [scan_loads $net]
        if {[llength $next] == 0} break
        if {[llength $next] > 1} {
            fault "scan: chain $chain forks after [expr {$last eq {} ? {scan_in} : [$last getName]}]"
            break
        }
        set last [lindex $next 0]
        set name [$last getName]
        if {[info exists seen($name)]} {
            fault "scan: $name is in chain $chain and chain $seen($name)"
            break
        }
        set seen($name) $chain
        set domain [clock_port [$last findITerm CLK]]
        if {$domain ne $clock} {
            fault "scan: chain $chain on $clock holds $name of '$domain'"
        }
        incr length
        set net [[$last findITerm QN] getNet]
        if {$net eq "NULL"} {
            fault "scan: chain $chain breaks at $name"
            break
        }
    }
    if {$last eq "" || ![reaches_port $net "scan_out\[$chain\]"]} {
        fault "scan: chain $chain does not reach scan_out\[$chain\]"
    } elseif {[string match $sync_first_stage [$last getName]]} {
        fault "scan: chain $chain ends on the synchronizer stage [$last getName]"
    }
    puts [format "check_floorplan: chain %2d on %-5s %5d flops" $chain $clock $length]
}
set unchained 0
foreach inst $std_cells {
    if {[string match SDF* [[$inst getMaster] getName]] && ![info exists seen([$inst getName])]} {
        incr unchained
    }
    if {[string match DFF* [[$inst getMaster] getName]]} {
        fault "scan: [$inst getName] is no scan flop"
    }
}
if {$unchained} {
    fault "scan: $unchained scan flops in no chain"
}

# ---------------------------------------------------------------------------
# Routing layers
# ---------------------------------------------------------------------------

set top_signal [lindex $signal_layers end]
if {$top_signal ne "M7" || [lindex $clock_layers end] ne "M7"} {
    fault "layers: signals and clocks must end on M7, the settings give $top_signal and [lindex $clock_layers end]"
}
set strays 0
foreach net [list $power_net $ground_net] {
    set supply [$block findNet $net]
    if {$supply eq "NULL"} {
        fault "layers: no net $net"
        continue
    }
    foreach swire [$supply getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set layer [[$box getTechLayer] getName]
            set long [expr {max([$box dx], [$box dy])}]
            set short [expr {min([$box dx], [$box dy])}]
            if {$layer in {M8 M9}} continue
            if {$layer in $rail_layers && $short <= round($rail_width * $dbu)} continue
            # what is left are the landing pads of the via stacks
            if {[um $long] > 1.0 && [incr strays] <= 5} {
                fault [format "layers: %s has a %.2f um strap on %s" $net [um $long] $layer]
            }
        }
    }
}

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------

if {[llength $faults]} {
    foreach line [lrange $faults 0 49] {
        puts "check_floorplan: $line"
    }
    puts "check_floorplan: FAIL, [llength $faults] faults in $env(FLOW_DEF)"
    exit 1
}
puts "check_floorplan: PASS, $env(FLOW_DEF)"
