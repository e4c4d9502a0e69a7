# ---------------------------------------------------------------------------
# rc_correlation.tcl    estimated against extracted delay, worst paths
# ---------------------------------------------------------------------------
# FLOW_STAGE names the routed database, FLOW_SPEF its OpenRCX parasitics,
# FLOW_PATHS the table of paths to write.

source flow/load.tcl
source flow/settings_route.tcl

foreach name {FLOW_STAGE FLOW_SPEF FLOW_PATHS} {
    if {![info exists env($name)]} {
        puts stderr "rc_correlation: $name is not set"
        exit 2
    }
}
set ::clock_tree_built 1
load_route_stage $env(FLOW_STAGE)

# ---------------------------------------------------------------------------
# Limits
# ---------------------------------------------------------------------------

set path_count          1000
set mean_error_limit    5.0
set worst_error_limit   10.0

# ---------------------------------------------------------------------------
# Extracted
# ---------------------------------------------------------------------------

# Each path is its launch and capture pins and its data arrival, which
# counts from the launching clock's edge and holds the clock tree too.
read_spef -corner $main_scene $env(FLOW_SPEF)
set ends [find_timing_paths -scenes $main_scene -path_delay max -sort_by_slack \
              -group_path_count $path_count -endpoint_path_count 1]
set ranked [lsort -real -index 0 [lmap end $ends { list [get_property $end slack] $end }]]
set ends [lmap entry [lrange $ranked 0 [expr {$path_count - 1}]] { lindex $entry 1 }]
if {[llength $ends] < $path_count} {
    puts "rc_correlation: FAIL, only [llength $ends] setup paths"
    exit 1
}
set paths {}
foreach end $ends {
    lappend paths [list [get_property $end startpoint] [get_property $end endpoint] \
                       [get_property $end arrival] [get_property $end slack]]
}

# ---------------------------------------------------------------------------
# Estimated from the layer values of the settings
# ---------------------------------------------------------------------------

estimate_parasitics -global_routing

set channel [open $env(FLOW_PATHS) w]
puts $channel "startpoint,endpoint,extracted_ps,estimated_ps,error_pct,extracted_slack_ps"
set errors {}
foreach path $paths {
    lassign $path start end extracted slack
    set found [find_timing_paths -scenes $main_scene -path_delay max -from $start -to $end]
    if {[llength $found] != 1} {
        puts "rc_correlation: FAIL, [get_full_name $start] to [get_full_name $end] is not timed once"
        exit 1
    }
    set estimated [get_property [lindex $found 0] arrival]
    set error [expr {100.0 * ($estimated - $extracted) / $extracted}]
    lappend errors $error
    puts $channel [format "%s,%s,%.2f,%.2f,%.3f,%.2f" \
        [get_full_name $start] [get_full_name $end] $extracted $estimated $error $slack]
}
close $channel

# ---------------------------------------------------------------------------
# Agreement
# ---------------------------------------------------------------------------

set absolute [lmap error $errors { expr {abs($error)} }]
set mean_error [expr {[tcl::mathop::+ {*}$absolute] / [llength $absolute]}]
set bias [expr {[tcl::mathop::+ {*}$errors] / [llength $errors]}]
set worst_error [tcl::mathfunc::max {*}$absolute]
puts [format "rc_correlation: %d paths, mean error %.2f%% (bias %+.2f%%), worst %.2f%%" \
    [llength $errors] $mean_error $bias $worst_error]

set faults 0
if {$mean_error > $mean_error_limit} {
    puts [format "rc_correlation: FAIL, mean error over %.1f%%" $mean_error_limit]
    incr faults
}
if {$worst_error > $worst_error_limit} {
    puts [format "rc_correlation: FAIL, worst error over %.1f%%" $worst_error_limit]
    incr faults
}
if {$faults} {
    exit 1
}
puts "rc_correlation: PASS"
