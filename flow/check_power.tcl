# ---------------------------------------------------------------------------
# check_power.tcl    static IR drop of the placed design
# ---------------------------------------------------------------------------
# FLOW_STAGE names the database.

source flow/load.tcl

if {![info exists env(FLOW_STAGE)]} {
    puts stderr "check_power: FLOW_STAGE is not set"
    exit 2
}
load_stage $env(FLOW_STAGE)
set block [ord::get_db_block]

# The SRAM views have no power of their own worth the name, so each macro
# takes the budget's figure.
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $macro_power $master]} {
        set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_power $master]
    }
}
set_pdnsim_net_voltage -net $power_net -voltage $supply_voltage
set_pdnsim_net_voltage -net $ground_net -voltage 0.0
report_power

set faults 0
foreach {net volts} [list $power_net $supply_voltage $ground_net 0.0] {
    with_output_to_variable text { analyze_power_grid -net $net -source_type STRAPS }
    puts $text
    if {![regexp {Worstcase IR drop:\s*(\S+)} $text -> drop]} {
        puts "check_power: FAIL, no drop reported for $net"
        exit 1
    }
    set share [expr {$drop / $supply_voltage}]
    puts [format "check_power: %s drops %.2f mV, %.2f%% of %.2f V" $net [expr {1000 * $drop}] [expr {100 * $share}] $supply_voltage]
    if {$share > $ir_drop_limit} {
        incr faults
    }
}
if {$faults} {
    puts [format "check_power: FAIL, over the %.0f%% limit" [expr {100 * $ir_drop_limit}]]
    exit 1
}
puts "check_power: PASS"
