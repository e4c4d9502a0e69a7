# ---------------------------------------------------------------------------
# report_clocks.tcl    skew and insertion delay of the built trees
# ---------------------------------------------------------------------------
# FLOW_STAGE names the database; a routed stage is read with its SPEF.

source flow/load.tcl
source flow/settings_route.tcl

if {![info exists env(FLOW_STAGE)]} {
    puts stderr "report_clocks: FLOW_STAGE is not set"
    exit 2
}
set stage $env(FLOW_STAGE)
set ::clock_tree_built 1
load_route_stage $stage
if {[file exists $build_dir/$stage.spef]} {
    foreach scene [scene_names] {
        read_spef -corner $scene $build_dir/$stage.spef
    }
} else {
    estimate_parasitics -placement
}

# ---------------------------------------------------------------------------
# Limits, ps
# ---------------------------------------------------------------------------

set skew_limit          50
set insertion_limit     300
set port_spread_limit   30

# ---------------------------------------------------------------------------
# Arrivals
# ---------------------------------------------------------------------------

# Arrival of the rising edge of a clock at a pin, midway between early and
# late, as port budgets count it.
proc arrival {scene clock pin} {
    with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        return ""
    }
    return [expr {($early + $late) / 2.0}]
}

set faults 0
proc fault {text} {
    puts "report_clocks: FAIL, $text"
    incr ::faults
}

# Registers and SRAMs of each clock; clock gates are inner cells of the
# tree and are left out.
foreach clock {clk tsclk} {
    set sinks($clock) {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
            lappend sinks($clock) $pin
        }
    }
    if {[llength $sinks($clock)] == 0} {
        fault "$clock reaches no register"
    }
}

# Registers that capture from an input or launch to an output on a timed
# path of the main scene.
foreach pin [all_registers -edge_triggered -clock_pins] {
    set port_register([get_full_name $pin]) 0
}
foreach {side ports point} [list -from [all_inputs] endpoint -to [all_outputs] startpoint] {
    foreach end [find_timing_paths -scenes $main_scene $side $ports -path_delay max \
                     -group_path_count 1000000 -endpoint_path_count 1] {
        set cell [get_cells -quiet -of_objects [get_property $end $point]]
        foreach pin [get_pins -quiet -of_objects $cell -filter "is_clock == 1"] {
            set port_register([get_full_name $pin]) 1
        }
    }
}

# ---------------------------------------------------------------------------
# Skew, insertion delay and port registers per clock and scene
# ---------------------------------------------------------------------------

puts [format "%-8s %-11s %7s %9s %9s %9s %7s %11s" clock scene sinks mean_ps min_ps max_ps skew_ps port_ps]
foreach clock {clk tsclk} {
    foreach scene {func_slow func_fast} {
        set times {}
        set port_times {}
        foreach pin $sinks($clock) {
            set time [arrival $scene $clock $pin]
            if {$time eq ""} {
                fault "no arrival of $clock at [get_full_name $pin] in $scene"
                continue
            }
            lappend times $time
            if {$port_register([get_full_name $pin])} {
                lappend port_times $time
            }
        }
        if {[llength $times] == 0} continue
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set low [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        set port_spread 0.0
        foreach time $port_times {
            set port_spread [expr {max($port_spread, abs($time - $mean))}]
        }
        puts [format "report_clocks: %-6s %-10s %6d %9.1f %9.1f %9.1f %7.1f %11.1f" \
            $clock $scene [llength $times] $mean $low $high [expr {$high - $low}] $port_spread]
        if {$high - $low > $skew_limit} {
            fault [format "%s skew %.1f ps in %s, over %d ps" $clock [expr {$high - $low}] $scene $skew_limit]
        }
        if {$high > $insertion_limit} {
            fault [format "%s insertion delay %.1f ps in %s, over %d ps" $clock $high $scene $insertion_limit]
        }
        if {$port_spread > $port_spread_limit} {
            fault [format "%s port register %.1f ps from the mean in %s, over %d ps" \
                $clock $port_spread $scene $port_spread_limit]
        }
    }
}

if {$faults} {
    puts "report_clocks: FAIL, $faults faults"
    exit 1
}
puts "report_clocks: PASS"
