.. ---------------------------------------------------------------------------
.. r10_eco_45.rst    ECO to 45 ps for the sign-off derate
.. ---------------------------------------------------------------------------

=====================================
Run r10: ECO to 45 ps of setup slack
=====================================

Run r10 restarted from the routed and filled database of r08 with the ECO
stage of commit ``bfcd19b``. The stage repairs setup to 45 ps above the
detailed-route margin, since sign-off applies 5% of on-chip variation to every
cell and net and the router's timer ignores ``set_timing_derate`` (run r09).
Every stage before the ECO is that of r08, and gave the same databases.

The repair touched 11,940 nets, added 207 hold cells, and detailed routing
of the touched nets ended with no violation. The project checks were run again
on the result.

=============================  ===========  ===========
Figure                         r08          r10
=============================  ===========  ===========
Router's setup WNS             +0.5 ps      +46.4 ps
Router's hold WNS at FF        +10.0 ps     +9.5 ps
Sign-off setup WNS, func SS    -8.3 ps      +38.8 ps
Failing endpoints              4            0
Router violations              0            0
Utilization                    56.8%        56.9%
SLVT share                     5.52%        7.12%
Routing taken from the tree    52.9 ps      7.0 ps
Insertion delay, at most       368.1 ps     370.6 ps
Skew                           45.1 ps      47.5 ps
=============================  ===========  ===========

``signoff run --only slack,electrical`` passed both checks, 36 of 36 and 13 of
13 items. Setup in mode func at SS is +38.8 ps, on a path from the picker's
restore tag to the forwarded codeword of P1; hold is +4.9 ps at FF, into a
queue entry of ROB bank 7. The router's +46.4 ps and sign-off's +38.8 ps
differ by less than on r08, since the repair worked every path under 45 ps.

The RC correlation on this layout gives a mean error of 3.27% and a worst of
7.12%, and the scan shift passes on every chain.
``signoff run --only gatesim`` passed all 24 items on the synthesized netlist
and the final netlist of r10, from three random starts and from all ones. The
other sign-off checks were not run again on r10: the ECO stage changed 11,940
nets and the netlist, so routing, DRC, LVS, equivalence, power and IR drop of
the full run on r08 do not stand for it. A full run of r10 is the next step.
