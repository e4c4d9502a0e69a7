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

# The setup ECO repairs this far above the detailed-route margin, because a
# path that read +29.6 ps in its session on run r08 read -8.3 ps at sign-off.
set setup_margin(eco)           45

# The hold ECO mends every end under this margin: the 10 ps kept for flat
# timing at the parent, and 2 ps for sign-off's derate, which took 1.6 ps
# from the worst end of run r10.
set hold_margin(eco)            12
