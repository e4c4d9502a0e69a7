# ---------------------------------------------------------------------------
# scan_swap.tcl    plain flops replaced by their scan twins
# ---------------------------------------------------------------------------

source flow/load.tcl

# The constraints are read after the swap, so that no exception points at a
# flop that is about to be replaced.
load_stage 5_power_grid 0

set db [ord::get_db]
set block [ord::get_db_block]

# scan enable net
set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} {
    error "scan_swap: no port scan_en"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block scan_en]
    $enable_port connect $enable_net
}

# Each twin keeps the pins of its flop (CLK, D, QN) and adds SE and SI. SE
# goes to scan_en now; SI is wired when the chains are stitched.
foreach {plain scan} $scan_swap {
    set twin($plain) [$db findMaster $scan]
    if {$twin($plain) eq "NULL"} {
        error "scan_swap: no master $scan"
    }
}

# A twin has more pins than its flop, so it is a new instance that takes
# over the connections and then the name of the one it replaces.
set swapped 0
set left {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[info exists twin($master)]} {
        set name [$inst getName]
        set scan_inst [odb::dbInst_create $block $twin($master) "${name}__scan"]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            set pin [[$iterm getMTerm] getName]
            set target [$scan_inst findITerm $pin]
            if {$target eq "NULL"} {
                error "scan_swap: [$twin($master) getName] has no pin $pin"
            }
            $target connect $net
        }
        [$scan_inst findITerm SE] connect $enable_net
        odb::dbInst_destroy $inst
        $scan_inst rename $name
        incr swapped
    } elseif {[regexp {^DFF} $master]} {
        lappend left "[$inst getName] ($master)"
    }
}
if {[llength $left]} {
    error "scan_swap: [llength $left] flops have no scan twin, such as [lindex $left 0]"
}
puts "scan_swap: $swapped flops swapped"
read_constraints

save_stage 6_scan_swap
