.. ---------------------------------------------------------------------------
.. r09_eco_margin.rst    ECO margin against the sign-off setup miss
.. ---------------------------------------------------------------------------

=========================================
Run r09: ECO margin for the setup miss
=========================================

The full sign-off of run r08 failed setup in mode func at SS on four endpoints
of the ordering engine, where the router's timer had read +0.5 ps::

   fail setup/func/SS: -0.008321 ns (at least 0), u_ordering_engine.p1_forward_q[1]$_DFF_P_/QN
        to u_ordering_engine.p1_forward_codeword_q[103]$_DFF_P_/D; 4 of 57023 endpoints miss,
        by 0.01956 ns in all

Run r09 restarted from the routed and filled database of r08 with the ECO stage
of commit ``b52a321``, which repairs to 15 ps above the detailed-route margin.
The stage rerouted 418 nets and ended at +25.4 ps by the router's timer, with
hold at +10.0 ps and no router violation. ``signoff run --only slack,electrical``
then read the same miss again, to within 0.01 ps::

   FAIL  slack        35 of 36 items passed, 1770 s
        fail setup/func/SS: -0.008312 ns (at least 0), u_ordering_engine.p1_forward_q[1]$_DFF_P_/QN
        to u_ordering_engine.p1_forward_codeword_q[103]$_DFF_P_/D; 4 of 57023 endpoints miss

The repair had not touched the path, because the router's timer gave it more
than 25 ps. The sign-off timer applies 5% of on-chip variation to every cell
and net, early and late (``set_timing_derate -early 0.95`` and ``-late 1.05``
in its effective SDC), and the project's constraints carry a derate only on
the SRAMs. The path arrives 1,444 ps after the clock edge, so the late derate
alone adds about 70 ps to its launch side, and the two timers differ by at
least 34 ps on it. A margin of 15 ps was therefore too small. Applying the same derate in
the ECO session was tried next: ``set_timing_derate -early 0.95`` and
``-late 1.05``, with and without on-chip-variation analysis, left the path at
+29.6 ps in the router's timer, so the derate had no effect there. The ECO
stage now repairs to 45 ps above the detailed-route margin (run r10). The
stages before it still repair without the derate, which is listed as open.

===========================  ===========  ===========
Figure                       r08          r09
===========================  ===========  ===========
Router's setup WNS           +0.5 ps      +25.4 ps
Sign-off setup WNS, func SS  -8.3 ps      -8.3 ps
Failing endpoints            4            4
Electrical                   pass         pass
===========================  ===========  ===========
