# ---------------------------------------------------------------------------
# check_design.tcl    constraints, macros and supplies of a stage
# ---------------------------------------------------------------------------
# FLOW_STAGE names the database, FLOW_MODE the constraints (func or shift);
# FLOW_SDC may name another constraint file for that mode.

source flow/load.tcl

foreach name {FLOW_STAGE FLOW_MODE} {
    if {![info exists env($name)]} {
        puts stderr "check_design: $name is not set"
        exit 2
    }
}
set stage $env(FLOW_STAGE)
set mode $env(FLOW_MODE)
set sdc [dict get [list func $func_sdc shift $shift_sdc] $mode]
if {[info exists env(FLOW_SDC)]} {
    set sdc $env(FLOW_SDC)
}
set faults {}

load_stage $stage 0
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Constraints that match nothing
# ---------------------------------------------------------------------------

# Every query of the constraint file is wrapped while it is read, so that
# one that finds no object is a fault even where the command would go on.
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query unchecked_$query
    proc $query {args} [string map [list QUERY $query] {
        set found [unchecked_QUERY {*}$args]
        if {![llength $found]} {
            lappend ::faults "constraint: QUERY $args matches nothing"
        }
        return $found
    }]
}
read_constraints $sdc
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query {}
    rename unchecked_$query $query
}

# ---------------------------------------------------------------------------
# Unconstrained endpoints and other gaps
# ---------------------------------------------------------------------------

with_output_to_variable setup_report { check_setup -verbose }
foreach line [split $setup_report \n] {
    if {[string match Warning* $line]} {
        lappend faults "timing: [string trim $line]"
    }
}

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend faults "macro: $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$inst getOrient] ni $macro_pair_orient} {
        lappend faults "macro: $name stands [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "macro: $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend faults "macro: $name is off the manufacturing grid"
    }
    foreach {other x0 y0 x1 y1} $boxes {
        if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
            lappend faults "macro: $name overlaps $other"
        }
    }
    lappend boxes $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
if {![llength $boxes]} {
    lappend faults "macro: the design has no macro"
}

# ---------------------------------------------------------------------------
# Supplies
# ---------------------------------------------------------------------------

set open_supply 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        set wanted [expr {$type eq "POWER" ? $power_net : $ground_net}]
        if {$net eq "NULL" || [$net getName] ne $wanted} {
            if {[incr open_supply] <= 10} {
                lappend faults "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on $wanted"
            }
        }
    }
}
if {$open_supply > 10} {
    lappend faults "supply: [expr {$open_supply - 10}] more supply pins off their net"
}

# Cells are judged on the rails only once they are legally placed.
set placed_legally [expr {$stage in $legal_stages}]
foreach net [list $power_net $ground_net] {
    if {$placed_legally} {
        set status [catch {check_power_grid -net $net} message]
    } else {
        set status [catch {check_power_grid -net $net -floorplanning} message]
    }
    if {$status} {
        lappend faults "supply: $net grid is not connected ($message)"
    }
}

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------

if {[llength $faults]} {
    foreach fault [lrange $faults 0 49] {
        puts "check_design: $fault"
    }
    puts "check_design: FAIL, $stage in $mode has [llength $faults] faults"
    exit 1
}
puts "check_design: PASS, $stage in $mode"
