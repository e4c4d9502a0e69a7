# ---------------------------------------------------------------------------
# handoff.tcl    abstract, timing model and parasitics of one corner
# ---------------------------------------------------------------------------
# FLOW_CORNER names the corner (slow or fast), FLOW_HANDOFF the folder.

source flow/load.tcl
source flow/settings_route.tcl

foreach name {FLOW_CORNER FLOW_HANDOFF} {
    if {![info exists env($name)]} {
        puts stderr "handoff: $name is not set"
        exit 2
    }
}
set corner $env(FLOW_CORNER)
set handoff $env(FLOW_HANDOFF)
if {![dict exists $corners $corner]} {
    puts stderr "handoff: no corner $corner in [dict keys $corners]"
    exit 2
}

# One corner a session: with several loaded, the fast model takes the slow
# clock-to-output, which hides hold at the parent.
read_db $build_dir/final/$design.odb
foreach library [concat $kit_libs([dict get $corners $corner]) $kit_macro_libs] {
    read_liberty $library
}
source flow/layer_rc.tcl

# The parent drives the ports itself, so the model is written from the
# functional constraints without their driving cells, which would count a
# driver's delay into every arc.
set source [open [dict get $modes func]]
set target [open $build_dir/final/func_undriven.sdc w]
foreach line [split [read $source] \n] {
    if {![string match set_driving_cell* [string trim $line]]} {
        puts $target $line
    }
}
close $source
close $target
set ::clock_tree_built 1
read_sdc $build_dir/final/func_undriven.sdc

# The technology LEF gives the cuts no resistance, which sign-off's
# extraction adds.
foreach {via resistance} $via_resistance {
    [[ord::get_db_tech] findLayer $via] setResistance [expr {$resistance * 1000.0}]
}
extract_parasitics -ext_model_file $kit_rc_rules
write_spef $handoff/${design}_$corner.spef
read_spef $handoff/${design}_$corner.spef
read_sdc $build_dir/final/func_undriven.sdc

report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name ${design}_$corner -cell_name $design $handoff/${design}_$corner.lib

if {$corner eq "slow"} {
    write_abstract_lef $handoff/$design.lef
}
