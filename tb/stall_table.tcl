# ---------------------------------------------------------------------------
# stall_table.tcl    lost retire cycles of several probe runs, one table
# ---------------------------------------------------------------------------

# Each argument is the log of one probe run, named TEST_SEED.log. Rows keep
# the order in which the probe prints them, and the last column is the mean.

if {[llength $argv] == 0} {
    puts stderr "usage: tclsh stall_table.tcl LOG..."
    exit 1
}

set seeds {}
set rows  {}

foreach path [lsort -dictionary $argv] {
    if {![regexp {_(\d+)\.log$} $path -> seed]} {
        continue
    }
    lappend seeds $seed
    set channel [open $path r]
    while {[gets $channel line] >= 0} {
        if {[regexp {^PROBE  (\w+) (.+?)\s+(-?[0-9.]+)(\s+[0-9.]+%)?$} $line -> group name value]} {
            set key "$group [string trim $name]"
        } elseif {[regexp {^FIGURE (\S+) (\d+)$} $line -> name value]} {
            set key "figure $name"
        } else {
            continue
        }
        if {$key ni $rows} {
            lappend rows $key
        }
        set cell($key,$seed) $value
    }
    close $channel
}

# header
set line [format "%-44s" "seed"]
foreach seed $seeds {
    append line [format "%7s" $seed]
}
append line [format "%8s" "mean"]
puts $line
puts [string repeat "-" [string length $line]]

# rows
foreach key $rows {
    set line  [format "%-44s" [string range $key 0 43]]
    set total 0.0
    set count 0
    foreach seed $seeds {
        if {[info exists cell($key,$seed)]} {
            append line [format "%7.0f" $cell($key,$seed)]
            set total [expr {$total + $cell($key,$seed)}]
            incr count
        } else {
            append line [format "%7s" "-"]
        }
    }
    if {$count > 0} {
        append line [format "%8.1f" [expr {$total / $count}]]
    }
    puts $line
}
