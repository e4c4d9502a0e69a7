# ---------------------------------------------------------------------------
# macros.tcl    SRAM macro row on the south edge
# ---------------------------------------------------------------------------

source flow/load.tcl
load_stage 2_pins

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]

# ---------------------------------------------------------------------------
# Macros by group and index
# ---------------------------------------------------------------------------

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set name [$inst getName]
    set found 0
    foreach {group cell pattern} $macro_groups {
        if {[$master getName] eq $cell && [regexp $pattern $name -> index]} {
            lappend members($group) [list $index $inst]
            set found 1
            break
        }
    }
    if {!$found} {
        error "macros: $name ([$master getName]) belongs to no macro group"
    }
}
foreach {group cell pattern} $macro_groups {
    if {![info exists members($group)]} {
        error "macros: no instance of group $group"
    }
    set members($group) [lmap entry [lsort -integer -index 0 $members($group)] {lindex $entry 1}]
    if {[llength $members($group)] % 2} {
        error "macros: group $group has an odd count and cannot stand in pairs"
    }
}

# West ROB pairs, atomic buffer, east ROB pairs, QP context.
set banks [llength $members(rob)]
set west [expr {2 * (($banks + 3) / 4)}]
set row [concat [lrange $members(rob) 0 [expr {$west - 1}]] $members(atomic) \
                [lrange $members(rob) $west end] $members(context)]

# ---------------------------------------------------------------------------
# Channels
# ---------------------------------------------------------------------------

set site_width 0.054
set macro_width 0.0
foreach inst $row {
    set macro_width [expr {$macro_width + double([[$inst getMaster] getWidth]) / $dbu}]
}
set pairs [expr {[llength $row] / 2}]
set channel [expr {($core_width - $macro_width) / ($pairs + 1)}]
set channel [expr {floor($channel / $site_width) * $site_width}]
if {$channel < $macro_channel_min} {
    error [format "macros: channels of %.2f um, under the least of %.2f um" $channel $macro_channel_min]
}
puts [format "macros: %d macros in %d pairs, %.2f um of macros, channels of %.3f um" \
    [llength $row] $pairs $macro_width $channel]

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

set x [expr {$core_x0 + $channel}]
foreach {left right} $row {
    foreach inst [list $left $right] orient $macro_pair_orient {
        place_macro -macro_name [$inst getName] -location [list $x $core_y0] -orientation $orient -exact
        $inst setPlacementStatus FIRM
        set x [expr {$x + double([[$inst getMaster] getWidth]) / $dbu}]
    }
    set x [expr {$x + $channel}]
}

save_stage 3_macros
