# ---------------------------------------------------------------------------
# clock_reference.tcl    port delays counted from the mean clock arrival
# ---------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# Returns the delay options and the offset that make a port delay count from
# the mean clock arrival at the registers. With one corner loaded the mean is
# given as a number. A reference pin would be the register nearest the mean,
# which can sit behind a clock gate whose enable the inputs reach, and the
# timer then searches through the gate for every port path, about four times
# slower on this block. With several corners the number would be wrong at all
# but one, so the reference pin is kept there.
proc port_reference {clock} {
    if {[catch {mean_clock_arrival $clock} mean]} {
        return [list [at_mean_arrival $clock] 0.0]
    }
    return [list [list -clock $clock] $mean]
}
