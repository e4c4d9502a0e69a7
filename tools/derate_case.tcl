# ---------------------------------------------------------------------------
# derate_case.tcl    timing derates on a small placed case
# ---------------------------------------------------------------------------
# One row a session, in laypnr or openroad; tools/derate_case.sh sets the
# DERATE_ variables. The early derate mirrors the late one about 1.

source build/flow/kit/kit.tcl

set case_dir $env(DERATE_CASE_DIR)
set timer    $env(DERATE_TIMER)
set setup    $env(DERATE_SETUP)
set wires    $env(DERATE_WIRES)
set order    $env(DERATE_ORDER)
set source   $env(DERATE_SOURCE)
set kind     $env(DERATE_KIND)
set late     $env(DERATE_LATE)
set row      [join [list $setup $wires $kind $order $source] :]
file mkdir $case_dir

# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------

set flop         DFFHQNx1_ASAP7_75t_L
set clock_buffer BUFx2_ASAP7_75t_L
set chain {
    b1 BUFx2_ASAP7_75t_L
    i2 INVx1_ASAP7_75t_L
    b3 BUFx2_ASAP7_75t_L
    i4 INVx2_ASAP7_75t_L
    b5 BUFx2_ASAP7_75t_L
    i6 INVx1_ASAP7_75t_L
}

set netlist [open $case_dir/derate_case.v w]
puts $netlist "module derate_case (clk, in, out);"
puts $netlist "  input clk, in;"
puts $netlist "  output out;"
puts $netlist "  wire c0, c1, c2, q0;"
puts $netlist "  $clock_buffer clock_root (.A(clk), .Y(c0));"
puts $netlist "  $clock_buffer clock_launch (.A(c0), .Y(c1));"
puts $netlist "  $clock_buffer clock_capture (.A(c0), .Y(c2));"
puts $netlist "  $flop launch (.CLK(c1), .D(in), .QN(q0));"
set previous q0
foreach {name cell} $chain {
    puts $netlist "  wire n_$name;"
    puts $netlist "  $cell $name (.A($previous), .Y(n_$name));"
    set previous n_$name
}
puts $netlist "  $flop capture (.CLK(c2), .D($previous), .QN(out));"
puts $netlist "endmodule"
close $netlist

# nets as driver and loads
set nets {
    clk {P clk}            {I clock_root:A}
    c0  {I clock_root:Y}   {I clock_launch:A I clock_capture:A}
    c1  {I clock_launch:Y} {I launch:CLK}
    c2  {I clock_capture:Y} {I capture:CLK}
}
set previous q0
set previous_pin launch:QN
foreach {name cell} $chain {
    lappend nets $previous [list I $previous_pin] [list I $name:A]
    set previous n_$name
    set previous_pin $name:Y
}
lappend nets $previous [list I $previous_pin] {I capture:D}

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------

foreach corner {SS FF} {
    set case_libs($corner) {}
    foreach library $kit_libs($corner) {
        if {[string match *INVBUF_LVT* $library] || [string match *SEQ_LVT* $library]} {
            lappend case_libs($corner) $library
        }
    }
}

read_lef $kit_tech_lef
foreach lef $kit_cell_lefs {
    read_lef $lef
}
foreach library $case_libs(SS) {
    read_liberty $library
}
if {$setup eq "scenes"} {
    foreach library $case_libs(FF) {
        read_liberty $library
    }
}
read_verilog $case_dir/derate_case.v
link_design derate_case

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

# The data chain takes a stage every 30 um and the capture clock a long
# branch, so that wires carry a fair share of each path.
initialize_floorplan -die_area {0 0 260 20} -core_area {2 2 258 18} -site asap7sc7p5t
source $kit_tracks

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc place_at {name x row} {
    global block dbu
    set inst [$block findInst $name]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round((2.16 + $row * 0.27) * $dbu)}]
    $inst setPlacementStatus PLACED
}

place_at clock_root    10  27
place_at clock_launch  15  37
place_at clock_capture 200 37
place_at launch        20  27
set x 20
foreach {name cell} $chain {
    incr x 30
    place_at $name $x 27
}
place_at capture [expr {$x + 20}] 27

place_pin -pin_name clk -layer M4 -location {2.5 9.0} -pin_size {0.024 0.4}
place_pin -pin_name in  -layer M4 -location {2.5 6.0} -pin_size {0.024 0.4}
place_pin -pin_name out -layer M4 -location {257.5 9.0} -pin_size {0.024 0.4}

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------

set constraints [open $case_dir/derate_case.sdc w]
puts $constraints "create_clock -name clk -period 400 \[get_ports clk\]"
puts $constraints "set_propagated_clock \[all_clocks\]"
puts $constraints "set_input_delay 0 -clock clk \[get_ports in\]"
puts $constraints "set_output_delay 0 -clock clk \[get_ports out\]"
close $constraints

# Scenes are made as the stages after placement make theirs.
if {$setup eq "scenes"} {
    read_sdc -mode func $case_dir/derate_case.sdc
    read_sdc -mode shift $case_dir/derate_case.sdc
    define_scene func_slow -mode func -liberty $case_libs(SS)
    define_scene func_fast -mode func -liberty $case_libs(FF)
    set_mode func
} else {
    read_sdc $case_dir/derate_case.sdc
}

# M3 of the flow's settings. openroad aborts in estimate_parasitics when this
# comes before the scenes are defined, so it follows them.
set_wire_rc -resistance 3.63251e-02 -capacitance 1.53955e-01

# ---------------------------------------------------------------------------
# Derates
# ---------------------------------------------------------------------------

set early [format %.2f [expr {2.0 - $late}]]
if {$kind eq "constraints"} {
    # The derate lines of the functional constraints, with a cell that the
    # case leaves unused in place of the SRAMs.
    set lines [list \
        "set_timing_derate -early $early -cell_delay -net_delay" \
        "set_timing_derate -late  $late -cell_delay -net_delay" \
        {set sram_cells [get_lib_cells */BUFx4_ASAP7_75t_L]} \
        {set_timing_derate -early 0.90 -cell_delay $sram_cells} \
        {set_timing_derate -late  1.10 -cell_delay $sram_cells} \
        {set_timing_derate -early 1.10 -cell_check $sram_cells} \
        {set_timing_derate -late  1.10 -cell_check $sram_cells}]
} elseif {$kind eq "none"} {
    set lines {}
} else {
    set options {}
    if {$kind ne "all"} {
        set options [lmap word [split $kind +] { string cat - $word }]
    }
    set lines [list "set_timing_derate -early $early $options" "set_timing_derate -late $late $options"]
}

set derate_sdc $case_dir/derate_[string map {+ _} $kind].sdc
set channel [open $derate_sdc w]
puts $channel [join $lines \n]
close $channel

proc apply_derate {} {
    global lines source setup derate_sdc
    if {$source eq "command"} {
        foreach line $lines {
            uplevel #0 $line
        }
    } elseif {$setup eq "scenes"} {
        read_sdc -mode func $derate_sdc
    } else {
        read_sdc $derate_sdc
    }
}

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------

# Every net is a star of 1 kohm from the driver to each load, with 6 fF
# shared among its nodes.
proc write_case_spef {path} {
    global nets
    set spef [open $path w]
    puts $spef {*SPEF "IEEE 1481-1998"}
    puts $spef {*DESIGN "derate_case"}
    puts $spef {*DATE "0"}
    puts $spef {*VENDOR "none"}
    puts $spef {*PROGRAM "derate_case.tcl"}
    puts $spef {*VERSION "1"}
    puts $spef {*DESIGN_FLOW "PIN_CAP NONE"}
    puts $spef {*DIVIDER /}
    puts $spef {*DELIMITER :}
    puts $spef {*BUS_DELIMITER [ ]}
    puts $spef {*T_UNIT 1 PS}
    puts $spef {*C_UNIT 1 FF}
    puts $spef {*R_UNIT 1 KOHM}
    puts $spef {*L_UNIT 1 HENRY}
    puts $spef ""
    puts $spef "*PORTS"
    puts $spef "clk I"
    puts $spef "in I"
    puts $spef "out O"
    foreach {net driver loads} $nets {
        lassign $driver driver_type driver_name
        set share [expr {6.0 / (1 + [llength $loads] / 2)}]
        puts $spef ""
        puts $spef "*D_NET $net 6.0"
        puts $spef "*CONN"
        puts $spef "*$driver_type $driver_name [expr {$driver_type eq "P" ? "I" : "O"}]"
        foreach {type name} $loads {
            puts $spef "*$type $name I"
        }
        puts $spef "*CAP"
        set index 0
        puts $spef "[incr index] $driver_name $share"
        foreach {type name} $loads {
            puts $spef "[incr index] $name $share"
        }
        puts $spef "*RES"
        set index 0
        foreach {type name} $loads {
            puts $spef "[incr index] $driver_name $name 1.0"
        }
        puts $spef "*END"
    }
    close $spef
}

proc apply_wires {} {
    global wires setup case_dir
    switch $wires {
        ideal {}
        estimate {
            estimate_parasitics -placement
        }
        spef {
            write_case_spef $case_dir/derate_case.spef
            if {$setup eq "scenes"} {
                foreach scene {func_slow func_fast} {
                    read_spef -corner $scene $case_dir/derate_case.spef
                }
            } else {
                read_spef $case_dir/derate_case.spef
            }
        }
    }
}

if {$order eq "before"} {
    apply_derate
    apply_wires
} else {
    apply_wires
    apply_derate
}

# ---------------------------------------------------------------------------
# Row
# ---------------------------------------------------------------------------

set scene_options [expr {$setup eq "scenes" ? {-scene func_slow} : {}}]

proc arrival {pin side} {
    global scene_options
    sta::redirect_string_begin
    report_arrival {*}$scene_options -digits 3 $pin
    set text [sta::redirect_string_end]
    set times {}
    foreach {match early late} [regexp -all -inline {\(clk \^\) [rf] ([-0-9.]+):([-0-9.]+)} $text] {
        lappend times [expr {$side eq "min" ? $early : $late}]
    }
    if {[llength $times] == 0} {
        error "no clk arrival at $pin: $text"
    }
    tcl::mathfunc::$side {*}$times
}

proc slack {side} {
    global setup
    set scenes [expr {$setup eq "scenes" ? {-scenes func_slow} : {}}]
    set path [lindex [find_timing_paths {*}$scenes -path_delay $side -to [get_pins capture/D]] 0]
    get_property $path slack
}

report_checks {*}$scene_options -path_delay max -to [get_pins capture/D] -digits 2 \
    > $case_dir/${timer}_[string map {: _ + _} $row].rpt

puts [format "derate_case: %-8s %-44s %8.2f %8.2f %8.2f %8.2f" $timer $row \
          [arrival capture/D max] [slack max] [arrival capture/D min] [slack min]]
