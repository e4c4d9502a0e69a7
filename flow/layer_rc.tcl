# ---------------------------------------------------------------------------
# layer_rc.tcl    per-layer R and C before routing
# ---------------------------------------------------------------------------

# These are the platform's values from the settings. make rc-fit replaces
# this file with values fitted to OpenRCX on the design's routed block.

foreach {layer resistance capacitance} $::layer_rc {
    set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
}
foreach {via resistance} $::via_resistance {
    set_layer_rc -via $via -resistance $resistance
}
