# ---------------------------------------------------------------------------
# equivalence_netlist.tcl    stage netlist without scan outputs and taps
# ---------------------------------------------------------------------------
# FLOW_STAGE names the database; the netlist goes to FLOW_NETLIST.

source flow/load.tcl

foreach name {FLOW_STAGE FLOW_NETLIST} {
    if {![info exists env($name)]} {
        puts stderr "equivalence_netlist: $name is not set"
        exit 2
    }
}
load_stage $env(FLOW_STAGE) 0
set block [ord::get_db_block]

# The RTL ties the scan outputs low until the layout stitches the chains, so
# they are compared in neither design; their nets stay as inner wires.
set removed 0
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_out\[[0-9]+\]$} [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
        incr removed
    }
}
if {$removed != $scan_chains} {
    error "equivalence_netlist: $removed scan outputs, $scan_chains chains"
}

write_verilog -remove_cells [list $tap_cell] $env(FLOW_NETLIST)
