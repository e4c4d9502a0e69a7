# ---------------------------------------------------------------------------
# fill.tcl    fill and decap cells, final netlist
# ---------------------------------------------------------------------------

source flow/load.tcl
source flow/settings_route.tcl
read_db $build_dir/12_detail_route.odb

filler_placement $fill_cells
check_placement -verbose

# The router's checker runs again, since fill placed after routing can
# break spacing to the wires.
file mkdir $build_dir/reports
detailed_route -check_only -output_drc $build_dir/reports/13_fill_drc.rpt

save_stage 13_fill
write_verilog -remove_cells $fill_cells $build_dir/13_fill.v

set fill_count 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $fill_cells} {
        incr fill_count
    }
}
set channel [open $build_dir/reports/13_fill_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
puts "13_fill: $fill_count fill cells, $violations router violations"
