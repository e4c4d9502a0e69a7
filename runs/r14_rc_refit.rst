.. ---------------------------------------------------------------------------
.. r14_rc_refit.rst    per-layer RC fitted again with the cuts' resistance
.. ---------------------------------------------------------------------------

======================================================
Run r14: per-layer RC fitted again with cut resistance
======================================================

The per-layer R and C that the stages from the clock tree on read
(``flow/layer_rc.tcl``) had been fitted to an extraction that gave the cuts no
resistance, so the fit set the cuts of V1 to V6 at about 1 ohm, where the kit's
rules and sign-off take 8.2 to 17.2 ohms. Once the correlation's extraction took
the cuts' resistance (commit ``563eb22``), the values were fitted again on the
final layout of run r13 after its ECO with the cuts' resistance, on the branch
``clock-slvt`` (commit ``eda7123``). The cuts
of V1 to V3 came out at 17.6 ohms, V4 and V5 at 12.2 and V6 at 8.6, and the
metal values moved by less than 6%.

Run r14 rebuilt the branch from the clock tree on with the new values. The
figures are listed below against run r13 (before its ECO stage took the cuts'
resistance).

=================================  ============  ============
Figure                             r13           r14
=================================  ============  ============
Tree stage WNS (margin 50 ps)      +50.9 ps      +45.3 ps
Global route WNS (margin 30 ps)    +36.0 ps      +39.0 ps
Detailed route WNS, router         +16.5 ps      -23.1 ps
ECO: WNS before and after          +14.7, +45.3  -20.6, +29.5
ECO: nets touched                  431           1,403
Insertion delay of clk, at most    306.2 ps      320.8 ps
Skew of clk at SS                  44.5 ps       56.2 ps
Utilization                        56.5%         57.0%
SLVT share                         4.96%         8.39%
RC correlation, mean and worst     2.27%, 5.47%  1.86%, 7.67%
=================================  ============  ============

The ECO figures of r14 are read with the cuts' resistance, those of r13
without it. The estimates now agree with the extraction to 1.86% on average,
but the layout came out worse: the tree stage missed its margin, setup fell by
62 ps from global to detailed routing, the ECO stopped 15 ps short of its aim,
and the routed tree broke the 50 ps skew budget. No sign-off run was made of
it. On the main line the layout of run r10 stays final, and its stages still
read the old values (listed in ``signoff/pending``).
