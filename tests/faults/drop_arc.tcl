# ---------------------------------------------------------------------------
# drop_arc.tcl    timing model with one arc taken out
# ---------------------------------------------------------------------------
# tclsh tests/faults/drop_arc.tcl IN.lib OUT.lib PIN TIMING_TYPE
# Deliberate test fault: writes a copy of IN.lib without the first timing
# group of PIN whose timing_type is TIMING_TYPE.

if {[llength $argv] != 4} {
    puts stderr "usage: tclsh tests/faults/drop_arc.tcl IN.lib OUT.lib PIN TIMING_TYPE"
    exit 2
}
lassign $argv source target pin type

set channel [open $source]
set lines [split [read $channel] \n]
close $channel

# Pin group, then the timing group inside it
set pin_pattern [format {^\s*pin\s*\(\s*"?%s"?\s*\)} [string map {[ \\[ ] \\]} $pin]]
set type_pattern [format {timing_type\s*:\s*%s\s*;} $type]
set depth 0
set pin_depth -1
set start -1
set dropped {}
set index -1
foreach line $lines {
    incr index
    if {$pin_depth < 0 && [regexp $pin_pattern $line]} {
        set pin_depth $depth
    } elseif {$pin_depth >= 0 && $start < 0 && $dropped eq "" && [regexp {^\s*timing\s*\(\s*\)} $line]} {
        set start $index
        set start_depth $depth
        set found 0
    }
    if {$start >= 0 && [regexp $type_pattern $line]} {
        set found 1
    }
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$start >= 0 && $depth == $start_depth} {
        if {$found} {
            set dropped [list $start $index]
        }
        set start -1
    }
    if {$pin_depth >= 0 && $depth == $pin_depth} {
        break
    }
}
if {$dropped eq ""} {
    puts stderr "drop_arc: no $type arc on pin $pin in $source"
    exit 1
}

set channel [open $target w]
puts -nonewline $channel [join [lreplace $lines {*}$dropped] \n]
close $channel
puts "drop_arc: lines [expr {[lindex $dropped 0] + 1}] to [expr {[lindex $dropped 1] + 1}] of $source ($type of $pin) left out of $target"
