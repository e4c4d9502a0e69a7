# ---------------------------------------------------------------------------
# margins.tcl    stage setup and hold margins
# ---------------------------------------------------------------------------
# Written by hand from the Design Specification, section 6.4, in ps.
# settings.tcl sources it, so every stage, the ECOs and check_margins.tcl
# read the same values. The next block takes it unchanged.

# ---------------------------------------------------------------------------
# Stages
# ---------------------------------------------------------------------------

# Each stage repairs to this much setup slack, for what the later stages
# lose: clock skew and tree latency after placement, detours and coupling
# after global routing, extraction after detailed routing.
set setup_margin(placement)     80
set setup_margin(cts)           50
set setup_margin(route)         30
set setup_margin(detail_route)  0
set hold_margin(cts)            10

# ---------------------------------------------------------------------------
# ECOs on the routed block
# ---------------------------------------------------------------------------

# The setup ECO repairs this far above the detailed-route margin. Timed on
# the extraction with the cuts' resistance, the router read the final layout
# of run r16 17.5 ps below sign-off (+21.2 against +38.7 ps), so 10 ps keeps
# sign-off clear of the detailed-route margin with room for a layout where
# the two agree.
set setup_margin(eco)           10

# The hold ECO mends every end under this margin: the 10 ps kept for flat
# timing at the parent, 2.8 ps by which sign-off read the worst end of run
# r16 below the hold ECO's own session (+9.1 against +11.9 ps), and 1 ps over.
set hold_margin(eco)            14
