.. ---------------------------------------------------------------------------
.. r13_route_hold.rst    hold mended ahead of the global-route repair
.. ---------------------------------------------------------------------------

=====================================================
Run r13: hold mended ahead of the global-route repair
=====================================================

In run r12 the setup repair at global routing was taken back whole because it
cost hold slack at FF, where 1,093 ends missed hold before it began, and the
stage ended at +29.8 ps against its margin of 30 ps. The global-route stage of
commit ``2c15f71`` mends hold first, then repairs setup, then mends the few
ends that the setup repair moved. Run r13 is a clean checkout of that commit,
built again from the clock tree of r12 (which it does not change), and its
final DEF is the same file as that of a trial on the r12 database.

=================================  ============  ============
Figure                             r12           r13
=================================  ============  ============
Global route WNS (margin 30 ps)    +29.8 ps      +36.0 ps
Hold cells at global route         1,168         1,195
Detailed route WNS, router         +16.8 ps      +16.5 ps
Router violations                  0             0
ECO: nets touched                  863           431
Router's setup WNS after the ECO   +45.1 ps      +45.3 ps
Router's hold WNS at FF            +10.0 ps      +10.0 ps
Routing took, of the 50 ps         5.8 ps        5.6 ps
Insertion delay of clk, at most    303.5 ps      306.2 ps
Skew of clk at SS                  39.7 ps       44.5 ps
Utilization                        56.1%         56.5%
SLVT share                         10.75%        4.96%
RC correlation, mean and worst     1.93%, 6.22%  2.27%, 5.47%
=================================  ============  ============

The setup repair now stands, and it also traded SLVT cells back for LVT ones,
which took the SLVT share from 10.75% to 4.96%. The global-route margin is met.
The insertion delay of clk, 306.2 ps at most, stays over its budget of 300 ps
and is listed as open.

Sign-off
--------

``signoff run --only slack,electrical`` on the final layout of r13 failed both
checks, where the router's timer read +45.3 ps of setup::

   FAIL  electrical   7 of 13 items passed, 1219 s
        fail slew/func/SS: 3 pins over; worst _142430_/B1 0.3654 ns (at most 0.32), _142451_/B1 0.3647 ns (at most 0.32)
   FAIL  slack        35 of 36 items passed, 1223 s
        fail setup/func/SS: -0.026707 ns (at least 0), u_rob_banks.g_bank[6].u_sram.u_macro/rd_out[44] to u_ordering_engine.p1_tag_q[0]$_DFFE_PP_/D; 59 of 57023 endpoints miss, by 0.6282 ns in all

The router's timer gives the same endpoint +47.8 ps, along a path that
shares the first four gates. On the first gate behind the SRAM output,
sign-off reads 147.6 ps and the router 116.0 ps, so its wire from the macro's
pin is extracted slower at sign-off; the rest of the 74 ps is the 5% on-chip
variation that the router's timer leaves out. The three slew misses are loads
of one net (``_048400_``, 52 fF of wire from an OR2x6), which the router's
timer reads at 220 ps against sign-off's 365 ps. Run r10, with the LVT tree,
passed both checks, so r13 is not the final layout and the branch
``clock-slvt`` stays unmerged. The next step is an ECO
round timed on sign-off's own parasitics, with a slew margin in its design
repair.

Applying the derate in the router's timer was tried once more on this
database: ``set_timing_derate`` globally, on the kit's library cells, on every
instance and net, and inside the mode's SDC, changed no slack.

The ECO stage of commit ``933f3a0`` sets the resistance of each cut
layer (17.2 ohms for V1 to V3, as the flow's estimates already take) before it
extracts, as sign-off does. On the filled database of r13 it then read setup at
-60.5 ps before its repair, with 3,059 ps of TNS, and the repair ended at
-4.2 ps after touching 2,175 nets, short of its aim of +45 ps. The layout with
the SLVT tree and the new global-route order therefore does not close at the
ECO stage, and no further sign-off run was made of it.
