# ---------------------------------------------------------------------------
# synthesis.tcl    gatesyn synthesis of rdma_retire
# ---------------------------------------------------------------------------
# gatesyn tools/synthesis.tcl OUT_DIR THREADS SDC SOURCES..

lassign $argv out_dir threads sdc_file
set sources [lrange $argv 3 end]
file mkdir $out_dir

source build/flow/kit/kit.tcl
set_thread_count $threads

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------

# LVT first: the first library sets the units (ps, fF) and gives the flops
# and clock buffers their base flavour.
foreach library $kit_libs(SS) {
    read_liberty $library
}
foreach library $kit_macro_libs {
    read_liberty $library
}
read_lef $kit_tech_lef {*}$kit_cell_lefs {*}$kit_macro_lefs

# barred cells
set barred {}
set channel [open flow/kit/synthesis_dont_use.txt]
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*([^#\s]\S*)\s+\S} $line -> pattern]} {
        lappend barred $pattern
    }
}
close $channel
set_dont_use $barred

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

read_rtl -top rdma_retire {*}$sources

# Registers keep their names, polarity and count, so that the sign-off RTL
# check can pair every register of the netlist with one of the RTL.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

link_design

# An always-enabled clock gate would be removed without this.
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $clock_gates] > 0} {
    set_dont_touch $clock_gates
}

read_sdc -read_dir /opt/signoff $sdc_file

# ---------------------------------------------------------------------------
# Build
# ---------------------------------------------------------------------------

synthesize -stages $out_dir/stages

write_netlist $out_dir/rdma_retire.v
write_register_record $out_dir/registers.tsv

report_results              > $out_dir/results.txt
report_cell_usage -flat     > $out_dir/cell_usage.txt
report_design_area          > $out_dir/area.txt
report_checks -path_count 20 -format end > $out_dir/endpoints.txt
report_checks -path_count 5 > $out_dir/paths.txt
report_estimate             > $out_dir/estimate.txt
report_self_check           > $out_dir/self_check.txt
puts "clock gates kept: [llength [get_cells -filter {ref_name =~ ICG*}]]"
