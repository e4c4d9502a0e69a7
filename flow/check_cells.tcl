# ---------------------------------------------------------------------------
# check_cells.tcl    cell counts and SLVT share of a netlist
# ---------------------------------------------------------------------------
# tclsh flow/check_cells.tcl NETLIST.v|LAYOUT.def [SLVT_LIMIT_PCT]

if {[llength $argv] < 1 || [llength $argv] > 2} {
    puts stderr "usage: tclsh flow/check_cells.tcl NETLIST.v|LAYOUT.def \[SLVT_LIMIT_PCT\]"
    exit 2
}
lassign $argv path limit
if {$limit eq ""} {
    set limit 32.0
}
if {![string is double -strict $limit]} {
    puts stderr "check_cells: the limit '$limit' is no number"
    exit 2
}

# DEF names each component on a line '- NAME MASTER'; structural Verilog
# starts each instance with 'MASTER NAME ('.
if {[string match *.def $path] || [string match *.def.gz $path]} {
    set pattern {^\s*-\s+\S+\s+([A-Za-z0-9_]+)\s}
} else {
    set pattern {^\s*([A-Za-z0-9_]+)\s+\S+\s*\(}
}
if {[string match *.gz $path]} {
    set channel [open "|gzip -dc [list $path]"]
} else {
    set channel [open $path]
}

array set count {cells 0 macros 0 registers 0 buffers 0 ties 0 physical 0 LVT 0 SLVT 0 other 0}
while {[gets $channel line] >= 0} {
    if {![regexp $pattern $line -> master]} continue
    if {[string match fakeram* $master]} {
        incr count(macros)
        continue
    }
    if {![regexp {^(\w+?)_ASAP7_75t_(L|SL|R|SRAM)$} $master -> kind flavour]} continue
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $kind]} {
        incr count(physical)
        continue
    }
    incr count(cells)
    switch $flavour {
        L       { incr count(LVT) }
        SL      { incr count(SLVT) }
        default { incr count(other) }
    }
    if {[regexp {^(DFF|SDF|DHL|DLL|ICG)} $kind]} { incr count(registers) }
    if {[regexp {^(BUF|HB)} $kind]}              { incr count(buffers) }
    if {[regexp {^TIE} $kind]}                   { incr count(ties) }
}
close $channel

if {$count(cells) == 0} {
    puts stderr "check_cells: no standard cell found in $path"
    exit 1
}

set logic [expr {$count(cells) - $count(buffers) - $count(ties)}]
set share [expr {100.0 * $count(SLVT) / $count(cells)}]
puts [format "%-18s %8d" cells           $count(cells)]
puts [format "%-18s %8d" logic_cells     $logic]
puts [format "%-18s %8d" registers_gates $count(registers)]
puts [format "%-18s %8d" buffers         $count(buffers)]
puts [format "%-18s %8d" ties            $count(ties)]
puts [format "%-18s %8d" macros          $count(macros)]
puts [format "%-18s %8d" physical        $count(physical)]
puts [format "%-18s %8d" lvt_cells       $count(LVT)]
puts [format "%-18s %8d" slvt_cells      $count(SLVT)]
puts [format "%-18s %8.2f" slvt_pct      $share]

if {$count(other) > 0} {
    puts stderr "check_cells: FAIL, $count(other) cells of a flavour other than LVT and SLVT"
    exit 1
}
if {$share > $limit} {
    puts stderr [format "check_cells: FAIL, SLVT share %.2f%% is over the limit of %.2f%%" $share $limit]
    exit 1
}
puts [format "check_cells: PASS, SLVT share %.2f%% within %.2f%%" $share $limit]
