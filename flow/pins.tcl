# ---------------------------------------------------------------------------
# pins.tcl    block pins on the north, west and east edges
# ---------------------------------------------------------------------------

source flow/load.tcl
load_stage 1_floorplan

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x0 [expr {double([$die xMin]) / $dbu}]
set die_y0 [expr {double([$die yMin]) / $dbu}]
set die_x1 [expr {double([$die xMax]) / $dbu}]
set die_y1 [expr {double([$die yMax]) / $dbu}]

# Port names of a bus or a single pin, bit 0 first.
proc port_bits {name} {
    set ports {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set port [$bterm getName]
        if {$port eq $name} {
            lappend ports [list -1 $port]
        } elseif {[regexp "^[string map {[ \\[ ] \\]} $name]\\\[(\[0-9\]+)\\\]$" $port -> bit]} {
            lappend ports [list $bit $port]
        }
    }
    if {![llength $ports]} {
        error "pins: no port named $name"
    }
    return [lmap entry [lsort -integer -index 0 $ports] {lindex $entry 1}]
}

proc place_one {port layer x y horizontal} {
    global pin_length dbu
    set width [expr {double([[[ord::get_db_tech] findLayer $layer] getWidth]) / $dbu}]
    if {$horizontal} {
        set size [list $::pin_length $width]
    } else {
        set size [list $width $::pin_length]
    }
    place_pin -pin_name $port -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary
}

# ---------------------------------------------------------------------------
# North edge
# ---------------------------------------------------------------------------

set north {}
foreach bus $bus_order {
    set ports {}
    foreach name $bus_pins($bus) {
        lappend ports {*}[port_bits $name]
    }
    lappend north $ports
}
set step [expr {$north_pair_pitch / 2.0}]
set span [expr {$north_bus_gap * ([llength $north] - 1)}]
foreach ports $north {
    set span [expr {$span + $step * [llength $ports]}]
}
set x [expr {($die_x0 + $die_x1 - $span) / 2.0}]
if {$x < $die_x0 + $core_margin} {
    error "pins: the north buses need [format %.1f $span] um, more than the edge"
}
foreach ports $north {
    set index 0
    foreach port $ports {
        place_one $port [lindex $north_layers [expr {$index % 2}]] [expr {$x + $step / 2.0}] $die_y1 0
        set x [expr {$x + $step}]
        incr index
    }
    set x [expr {$x + $north_bus_gap}]
}

# ---------------------------------------------------------------------------
# West edge
# ---------------------------------------------------------------------------

# Scan pins sit beside the band of rows that their chain covers, so chain i
# of the clk domain enters and leaves at band i from the south. The tsclk
# chain and the clock, reset and enable pins fill the gaps.
set core_y0 [expr {$die_y0 + $core_margin}]
set bands [expr {$scan_chains - 1}]
set band [expr {$core_height / $bands}]
set scan_in  [port_bits scan_in]
set scan_out [port_bits scan_out]
set west {}
for {set chain 0} {$chain < $bands} {incr chain} {
    set middle [expr {$core_y0 + ($chain + 0.5) * $band}]
    lappend west [lindex $scan_in $chain]  [expr {$middle - $side_pitch / 2.0}]
    lappend west [lindex $scan_out $chain] [expr {$middle + $side_pitch / 2.0}]
}
set middle [expr {$core_y0 + ($bands / 2 + 0.5) * $band}]
lappend west clk     [expr {$middle + 2 * $side_pitch}]
lappend west rst_n   [expr {$middle + 3 * $side_pitch}]
lappend west scan_en [expr {$middle - 2 * $side_pitch}]
set top [expr {$core_y0 + $core_height}]
lappend west [lindex $scan_in $scan_slow_chain]  [expr {$top - 2 * $side_pitch}]
lappend west [lindex $scan_out $scan_slow_chain] [expr {$top - 1 * $side_pitch}]
set index 0
foreach {port y} $west {
    place_one $port [lindex $side_layers [expr {$index % 2}]] $die_x0 $y 1
    incr index
}

# ---------------------------------------------------------------------------
# East edge
# ---------------------------------------------------------------------------

# The time base pins stand north of the QP context macros in the south-east
# corner, tsclk and its reset in the middle of the time bus.
set time_bits [port_bits ts_time]
set half [expr {[llength $time_bits] / 2}]
set east [concat [lrange $time_bits 0 [expr {$half - 1}]] tsclk ts_rst_n [lrange $time_bits $half end]]
set east_step [expr {$side_pitch / 2.0}]
set y [expr {($core_y0 + $core_height / 2.0 + $top) / 2.0 - $east_step * [llength $east] / 2.0}]
set index 0
foreach port $east {
    place_one $port [lindex $side_layers [expr {$index % 2}]] $die_x1 $y 1
    set y [expr {$y + $east_step}]
    incr index
}

# every port placed
set open {}
foreach bterm [$block getBTerms] {
    set placed 0
    foreach pin [$bterm getBPins] {
        if {[$pin getPlacementStatus] ne "NONE"} { set placed 1 }
    }
    if {!$placed} { lappend open [$bterm getName] }
}
if {[llength $open]} {
    error "pins: [llength $open] ports without a place, such as [lindex $open 0]"
}

save_stage 2_pins
