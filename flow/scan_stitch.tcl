# ---------------------------------------------------------------------------
# scan_stitch.tcl    scan chains stitched by placed location
# ---------------------------------------------------------------------------

source flow/load.tcl
load_stage 7_global_place 0

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Clock domain of each scan flop
# ---------------------------------------------------------------------------

# Walks back from a clock pin through buffers, inverters and clock gates to
# the block port that drives it.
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

set flops($scan_fast_clock) {}
set flops($scan_slow_clock) {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set port [clock_port [$inst findITerm CLK]]
    if {![info exists flops($port)]} {
        error "scan_stitch: [$inst getName] is clocked from '$port', which has no chain"
    }
    lassign [$inst getLocation] x y
    lappend flops($port) [list $inst [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# ---------------------------------------------------------------------------
# Chain order
# ---------------------------------------------------------------------------

# A band of flops runs east along its lower half and back west along its
# upper half, so both ends lie at the west edge beside the scan pins.
proc serpentine {members} {
    set members [lsort -real -index 2 $members]
    set half [expr {[llength $members] / 2}]
    set lower [lsort -real -index 1 [lrange $members 0 [expr {$half - 1}]]]
    set upper [lsort -real -decreasing -index 1 [lrange $members $half end]]
    return [lmap entry [concat $lower $upper] {lindex $entry 0}]
}

# A chain must not end on a synchronizer's first stage, whose output would
# then reach a port outside the synchronizer.
proc safe_end {chain} {
    global sync_first_stage
    set last [lindex $chain end]
    if {[string match $sync_first_stage [$last getName]]} {
        set chain [lreplace $chain end-1 end [lindex $chain end] [lindex $chain end-1]]
    }
    return $chain
}

set bands [expr {$scan_chains - 1}]
set fast [lsort -real -index 2 $flops($scan_fast_clock)]
set count [llength $fast]
for {set chain 0} {$chain < $bands} {incr chain} {
    set first [expr {$chain * $count / $bands}]
    set last [expr {($chain + 1) * $count / $bands - 1}]
    set order($chain) [safe_end [serpentine [lrange $fast $first $last]]]
}
set order($scan_slow_chain) [safe_end [serpentine $flops($scan_slow_clock)]]

# ---------------------------------------------------------------------------
# Wiring
# ---------------------------------------------------------------------------

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan_stitch: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]__scan_out"]
        $iterm connect $net
    }
    return $net
}

# Removes the cells that drove a net which nothing reads any more, such as
# the tie and buffer that held a scan output low before stitching.
proc remove_unread {net} {
    if {[llength [$net getBTerms]]} return
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    odb::dbNet_destroy $net
    if {$driver eq ""} return
    foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} return
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [$iterm getNet]
        }
    }
    odb::dbInst_destroy $driver
    foreach input $inputs {
        remove_unread $input
    }
}

set report [open $build_dir/scan_chains.txt w]
puts $report "# chain position instance clock"
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    if {![llength $order($chain)]} {
        error "scan_stitch: chain $chain has no flop"
    }
    set clock [expr {$chain == $scan_slow_chain ? $scan_slow_clock : $scan_fast_clock}]
    set previous [port_net "scan_in\[$chain\]"]
    set position 0
    foreach inst $order($chain) {
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst]
        puts $report "$chain $position [string map {\\ {}} [$inst getName]] $clock"
        incr position
    }
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set old [$out_port getNet]
    $out_port disconnect
    $out_port connect $previous
    if {$old ne "NULL"} {
        remove_unread $old
    }
    puts [format "scan_stitch: chain %2d on %-5s %5d flops" $chain $clock $position]
}
close $report

read_constraints
save_stage 8_scan_stitch
