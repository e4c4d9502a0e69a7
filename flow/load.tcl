# ---------------------------------------------------------------------------
# load.tcl    shared steps of the layout stages
# ---------------------------------------------------------------------------

source flow/settings.tcl
source $build_dir/kit/kit.tcl

# ---------------------------------------------------------------------------
# Views and constraints
# ---------------------------------------------------------------------------

proc read_libraries {} {
    global kit_libs kit_macro_libs

    # LVT first: it sets the units of the session (ps, fF).
    foreach library $kit_libs(SS) {
        read_liberty $library
    }
    foreach library $kit_macro_libs {
        read_liberty $library
    }
}

proc read_constraints {{sdc ""}} {
    global func_sdc layer_rc via_resistance signal_wire_layers clock_wire_layer repair_dont_use
    if {$sdc eq ""} {
        set sdc $func_sdc
    }

    foreach {layer resistance capacitance} $layer_rc {
        set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
    }
    foreach {via resistance} $via_resistance {
        set_layer_rc -via $via -resistance $resistance
    }
    set_wire_rc -signal -layers $signal_wire_layers
    set_wire_rc -clock -layer $clock_wire_layer

    read_sdc $sdc
    set_dont_use $repair_dont_use
}

# ---------------------------------------------------------------------------
# Databases
# ---------------------------------------------------------------------------

# The router's own settings, in the file that the make include names. They
# need a loaded design.
proc router_settings {} {
    if {[info exists ::env(FLOW_ROUTER_SETTINGS)]} {
        uplevel #0 [list source $::env(FLOW_ROUTER_SETTINGS)]
    }
}

proc load_stage {stage {constraints 1}} {
    global build_dir
    read_db $build_dir/$stage.odb
    router_settings
    read_libraries
    if {$constraints} {
        read_constraints
    }
}

proc save_stage {stage} {
    global build_dir
    global_connect
    write_db $build_dir/$stage.odb
    write_def $build_dir/$stage.def
}
