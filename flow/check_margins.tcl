# ---------------------------------------------------------------------------
# check_margins.tcl    stage setup slack against the stage margins
# ---------------------------------------------------------------------------
# FLOW_STAGE names the last routed stage, timed on extracted parasitics.

source flow/load.tcl
source flow/settings_route.tcl

if {![info exists env(FLOW_STAGE)]} {
    puts stderr "check_margins: FLOW_STAGE is not set"
    exit 2
}

set faults 0
proc fault {text} {
    puts "check_margins: FAIL, $text"
    incr ::faults
}

# Setup WNS of the main scene as the stage itself recorded it.
proc recorded_wns {stage} {
    global build_dir main_scene
    set path $build_dir/reports/$stage.slack
    if {![file exists $path]} {
        fault "$path is missing"
        return ""
    }
    set channel [open $path]
    set text [read $channel]
    close $channel
    foreach line [split $text \n] {
        if {[lindex $line 0] eq $main_scene} {
            set wns [lindex $line 1]
            if {![string is double -strict $wns]} {
                fault "$path has no number for $main_scene: $line"
                return ""
            }
            return $wns
        }
    }
    fault "$path has no line for $main_scene"
    return ""
}

# ---------------------------------------------------------------------------
# Placement, timed here on ideal clocks
# ---------------------------------------------------------------------------

load_route_stage 9_place
estimate_parasitics -placement
set wns(placement) [lindex [scene_slack $main_scene max] 0]

# ---------------------------------------------------------------------------
# Later stages
# ---------------------------------------------------------------------------

set wns(cts)          [recorded_wns 10_cts]
set wns(route)        [recorded_wns 11_global_route]
set wns(detail_route) [recorded_wns $env(FLOW_STAGE)]

puts [format "%-14s %-18s %10s %10s" stage database wns_ps margin_ps]
foreach {step stage} [list placement 9_place cts 10_cts route 11_global_route detail_route $env(FLOW_STAGE)] {
    if {$wns($step) eq ""} continue
    puts [format "check_margins: %-12s %-18s %10.1f %10.1f" $step $stage $wns($step) $setup_margin($step)]
    if {$wns($step) < $setup_margin($step)} {
        fault [format "%s WNS %.1f ps is under its margin of %.1f ps" $step $wns($step) $setup_margin($step)]
    }
}

# The margin that the tree stage kept is what routing and extraction may
# take from it.
if {$wns(cts) ne "" && $wns(detail_route) ne ""} {
    set loss [expr {$wns(cts) - $wns(detail_route)}]
    puts [format "check_margins: routing took %.1f ps of the %.1f ps kept at the tree" $loss $setup_margin(cts)]
    if {$loss > $setup_margin(cts)} {
        fault [format "extracted WNS %.1f ps is %.1f ps below the tree's %.1f ps, over the margin of %.1f ps" \
            $wns(detail_route) $loss $wns(cts) $setup_margin(cts)]
    }
}

if {$faults} {
    puts "check_margins: FAIL, $faults faults"
    exit 1
}
puts "check_margins: PASS"
