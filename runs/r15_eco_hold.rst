.. ---------------------------------------------------------------------------
.. r15_eco_hold.rst    hold ECO for flat timing at the parent
.. ---------------------------------------------------------------------------

=====================================
Run r15: hold ECO on the routed block
=====================================

On the final layout of run r10, sign-off read hold at FF as +4.9 ps (run r11),
into the scan input of a ROB bank's queue entry. The block's own repair keeps
10 ps of hold, because a parent's flat timing reads hold inside a block a few
ps worse than the block alone, and sign-off's figure had lost half of that.
Two causes were measured on the r10 layout. The stages' extraction gives the
vias no resistance: with it, the worst hold at FF fell from +9.5 ps to +6.5 ps
in the router's timer. Sign-off's 5% derate, which that timer leaves out, took
a further 1.6 ps.

The fix is a new last stage, ``15_eco_hold`` (commit ``8e90909``), on the
routed database of the setup ECO. It extracts with the vias' resistance, as
sign-off does, and gives every end under 12 ps of hold one delay cell or buffer
at its input. A cell goes only where the end's setup slack covers the cell's
delay at SS with room to spare: an HB1xp67 of the r10 layout took 45 ps there
on average and 163 ps at most, so it needs 170 ps of setup slack, and a BUFx2
needs 70. Every stage before it is that of r10, and gave the same databases.

The stage found 2,166 ends under 12 ps, all with enough setup slack for an
HB1xp67, and added one to each. The cells touched 4,327 nets, whose detailed
routing ended with no violation and no antenna violation. The stage took
about five minutes.

=============================  ===============  ===============
Figure                         r10              r15
=============================  ===============  ===============
Hold at FF, router, vias' R    +6.5 ps          +11.9 ps
Ends under 12 ps, router       2,166            9
Setup at SS, router, vias' R   +21.3 ps         +21.2 ps
Hold at FF, sign-off           +4.9 ps          +9.1 ps
Setup at SS, sign-off          +38.8 ps         +38.7 ps
Design area                    32,051 um2       32,177 um2
Utilization                    56.9%            57.1%
SLVT share                     7.12%            7.01%
=============================  ===============  ===============

``signoff run --only slack,electrical`` passed both checks on the new layout,
36 of 36 and 13 of 13 items. Hold at FF is +9.1 ps, from a P1 register of the
ordering engine to the scan input of a bank 2 queue entry. Five ends stay under
10 ps at sign-off, all of them scan inputs, 57 under 11 ps. The worst slew is
still 0.306 ns against 0.32, on the same hold cell of an earlier stage.

The project checks were run on the result. Utilization, keep-outs, pins and
SLVT share pass, the scan shift passes on all 16 chains, and the RC
correlation gives 4.20% mean and 7.44% worst. The clock report and the margin
check now read the stage's extraction with the vias' resistance. The tree did
not change, but its insertion delay reads 382.0 ps at most and 352.9 ps on
average (370.6 and 342.1 ps without the vias' resistance), with skew 48.2 ps.
Routing took 32.2 ps of the 50 ps kept at the tree (7.0 ps on the reading
without the vias' resistance). The placement margin is unchanged at 65.1 ps
against 80 ps.

The hand-off views were written again, one corner a session. The fast view's
worst hold is +3.4 ps, from request and time inputs to their boundary
registers with the minimum input delay of 0 ps and no driving cell. Between
registers it is +11.9 ps.

A full sign-off run of this layout was started and cut off when the machine
stopped, with its build folder. The full sign-off of the final layout is run
r16, on a rebuild of the same commits from a clean checkout.
