# ---------------------------------------------------------------------------
# stage_derate.tcl    derated setup and hold of one stage
# ---------------------------------------------------------------------------
# FLOW_STAGE names the stage, FLOW_CORNER the kit corner (SS or FF).

source flow/settings.tcl
source $build_dir/kit/kit.tcl

set stage  $env(FLOW_STAGE)
set corner $env(FLOW_CORNER)

# ---------------------------------------------------------------------------
# Views and layout
# ---------------------------------------------------------------------------

read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $kit_macro_lefs] {
    read_lef $lef
}
foreach library [concat $kit_libs($corner) $kit_macro_libs] {
    read_liberty $library
}
read_def $build_dir/$stage.def

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------

# The clocks are defined ahead of the estimate, so that their nets take the
# clock layer's R and C. This first reading has no tree, so no port budget
# takes a reference pin yet.
set ::clock_tree_built 0
read_sdc $func_sdc
if {$stage ne "9_place"} {
    set_propagated_clock [all_clocks]
}

# Placement keeps the layer values of the settings, and the later stages
# take those fitted to extraction, as the stages themselves do.
if {$stage eq "9_place"} {
    foreach {layer resistance capacitance} $layer_rc {
        set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
    }
    foreach {via resistance} $via_resistance {
        set_layer_rc -via $via -resistance $resistance
    }
} else {
    source flow/layer_rc.tcl
}
set_wire_rc -signal -layers $signal_wire_layers
set_wire_rc -clock -layer $clock_wire_layer

# The global routes are not kept in the DEF, so the global-route stage is
# timed on the placement estimate.
set spef $build_dir/$stage.spef
if {[file exists $spef]} {
    read_spef $spef
    set wires "SPEF"
} else {
    estimate_parasitics -placement
    set wires "placement estimate"
}

# ---------------------------------------------------------------------------
# Port budgets from the tree
# ---------------------------------------------------------------------------

# From the clock tree on, the constraints are read again on the parasitics,
# so that port delays count from the mean clock arrival at the registers.
if {$stage ne "9_place"} {
    set ::clock_tree_built 1
    read_sdc $func_sdc
    set_propagated_clock [all_clocks]
}

# ---------------------------------------------------------------------------
# Slack
# ---------------------------------------------------------------------------

proc worst {side} {
    sta::redirect_string_begin
    report_worst_slack -$side -digits 2
    set text [sta::redirect_string_end]
    if {![regexp {([-0-9.]+)\s*$} $text -> slack]} {
        error "no worst slack in: $text"
    }
    return $slack
}

set setup_derated [worst max]
set hold_derated  [worst min]
foreach side {max min} {
    set path [lindex [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1] 0]
    puts [format "stage_derate: %-16s %s worst %s path from %s to %s" $stage $corner \
              [expr {$side eq "max" ? "setup" : "hold"}] \
              [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# The same without the 5% on cells and nets; the SRAMs keep their own.
set_timing_derate -early 1.0 -cell_delay -net_delay
set_timing_derate -late  1.0 -cell_delay -net_delay
set setup_plain [worst max]
set hold_plain  [worst min]

puts [format "stage_derate: %-16s %s setup WNS %8.2f ps (%8.2f without derate), hold WNS %8.2f ps (%8.2f without derate), %s" \
          $stage $corner $setup_derated $setup_plain $hold_derated $hold_plain $wires]
