.. ---------------------------------------------------------------------------
.. r16_signoff.rst    clean rebuild and full sign-off of the final layout
.. ---------------------------------------------------------------------------

==================================================
Run r16: clean rebuild and full sign-off of layout
==================================================

The layout of run r15 and its sign-off run were lost when the machine
stopped. Run r16 rebuilt it with ``make -j2 signoff`` from a clean checkout
of commit ``8cf2a2b``: synthesis, every layout stage to the hold ECO, the GDS
merge, the project's own checks, the hand-off views and the full sign-off
command at four jobs, with its figures recorded::

   signoff run signoff/rdma_retire.toml -j 4 --record

A first start stopped at once, because ``scan-shift`` ran before the layout
existed. Commit ``8cf2a2b`` makes it wait for the final netlist, and the
second start ran through.

The rebuild gave the databases of the earlier runs. The stage reports below
equal those of runs r08 and r10 up to the setup ECO and those of run r15
for the hold ECO, and the synthesized netlist has the sum of run r11's.

===========================  ==========  ==========  ==========
Stage, func at SS and FF     Setup       Hold (FF)   Earlier
===========================  ==========  ==========  ==========
Clock tree                   +53.4 ps    +9.9 ps     r08
Global route                 +30.3 ps    +9.9 ps     r08
Detailed route               +3.3 ps     +4.0 ps     r08
Setup ECO                    +46.4 ps    +9.5 ps     r10
Hold ECO                     +21.2 ps    +11.9 ps    r15
===========================  ==========  ==========  ==========

The files that sign-off judged have these SHA-256 sums (first 16 digits).

====================================  ================
File                                  SHA-256
====================================  ================
``build/flow/synth/rdma_retire.v``    5a0030d4839d65e3
``build/flow/final/rdma_retire.def``  637df3395aa262a2
``build/flow/final/rdma_retire.gds``  21304d0fab8df96b
====================================  ================

The run ended in ``SIGNOFF FAIL`` after 4 h 40 min. Its lines are listed
below in the order in which the checks ended, with the four that failed and
their error lines::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 79 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 132 s
   PASS  design       14 of 14 items passed, 207 s
   PASS  placement    4 of 4 items passed, 326 s
   PASS  crossings    6 of 6 items passed, 474 s
   PASS  equiv        6 of 6 items passed, 706 s
   PASS  bench        16 of 16 items passed, 2583 s
   PASS  coverage     3 of 3 items passed, 2923 s
   PASS  grid         7 of 7 items passed, 3729 s
   PASS  electrical   13 of 13 items passed, 4364 s
   PASS  parasitics   3 of 3 items passed, 4389 s
   PASS  corners      11 of 11 items passed, 4399 s
   PASS  slack        36 of 36 items passed, 4400 s
   PASS  lvs          7 of 7 items passed, 4707 s
   PASS  macros       11 of 11 items passed, 5486 s
   PASS  rtl          7 of 7 items passed, 5807 s
   PASS  power        4 of 4 items passed, 5972 s
   PASS  ir           2 of 2 items passed, 6502 s
   PASS  gatesim      24 of 24 items passed, 8545 s
   ERROR sdc          0 of 1 items passed, 9000 s
           error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out); see build/signoff/rdma_retire/timing/func/SS/audit.log
   ERROR exceptions   0 of 1 items passed, 9000 s
   ERROR constrained  0 of 1 items passed, 9000 s
   ERROR clocks       0 of 1 items passed, 9000 s
   PASS  drc          3 of 3 items passed, 14228 s
   PASS  routing      6 of 6 items passed, 16380 s
   PASS  mutants      2 of 2 items passed, 16828 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       12 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL rdma_retire (not signed off): 24 passed; failed: clocks, sdc, constrained, exceptions; not applicable: frozen, antenna, rebuilt, levels, faults, record

Audit time-out
--------------

The checks sdc, exceptions, constrained and clocks share one audit of the
constraints on the routed database, in each mode at SS, and that session did
not end within its hour. Its log holds no error, only the timer's warnings on
the clocks' common period. On the layout of r10, without the hold ECO, the
audit ended within the hour (run r11). Run r16 shared the machine for its first
two and a half hours with a CI run and with the bench and mutation runs of the
new tests, so the four checks were started again on the same build as run
r18, with only the command's own timing sessions beside them::

   signoff run signoff/rdma_retire.toml --only sdc,exceptions,constrained,clocks -j 4 --out build/signoff/audit

   ERROR sdc          0 of 1 items passed, 5901 s
           error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out); see build/signoff/audit/timing/func/SS/audit.log
   ERROR exceptions   0 of 1 items passed, 5901 s
   ERROR constrained  0 of 1 items passed, 5901 s
   ERROR clocks       0 of 1 items passed, 5901 s
   SIGNOFF FAIL rdma_retire (not signed off): 0 passed; failed: clocks, sdc, constrained, exceptions

The audit timed out again, with the load near 3 on 15 cores, so the load was
not the cause. The audits of both modes ran for the full hour on the layout
with the hold ECO's 2,166 added cells, and why they take so much longer than
on the r10 layout was not found. The command's ``patience`` setting, which
multiplies every time-out for a large design, was not tried. The miss is
listed in ``signoff/pending`` under the project's own key
``constraint_audit``. A row under the checks' own names would fail CI's early
run, which passes three of them (sdc, exceptions and constrained) on the placed
database, since the command requires a pending row to be removed when nothing
fails under it.

Figures
-------

The run wrote the figures below to ``runs/signoff.csv``, which replace those of
run r11. The audit's figures (timed endpoints, exceptions) are missing, since
it did not end.

============================  ==============  ==============
Figure                        r11             r16
============================  ==============  ==============
Setup slack, func at SS       +38.8 ps        +38.7 ps
Hold slack, func at FF        +4.9 ps         +9.1 ps
Power at the workload         99.8 mW         99.8 mW
Cell area                     22,035 um2      22,161 um2
Wire length                   1.443 m         1.444 m
Synthesized cells             118,065         118,065
Die area                      58,519 um2      58,519 um2
Sustained retire rate         830             830
Peak retire rate              1,000           1,000
DMA command after completion  8 cycles        8 cycles
============================  ==============  ==============

Setup is worst from the picker's restore tag to the forwarded codeword of P1,
as in run r11. Hold is worst at FF from a P1 register of the ordering engine
to the scan input of a bank 2 queue entry, +9.1 ps. The worst slew is 0.306 ns against 0.32, on a hold cell
of the global-route repair. The static drop is 0.168% on VDD (1.17 mV, at ROB
bank 3's SRAM) and 0.178% on VSS (1.25 mV, at the clock root buffer). The DRC
deck ran on 123 of the die's 612 windows with no violation, and 262,232
markers lie in the 16 rules that stock blocks also break. The mutation check
caught 26 of 30 over all modules and 18 of 20 in control logic, with the six
survivors of run r11. The final netlist was proved equal to the synthesized
one at every output, register and macro input. Against the RTL, the rtl check
proved every output, clock and reset but rests on 64 random runs of 20,000
cycles for 28,706 of its 84,498 compare points, which the run notes as not a
full proof.

Project checks on the same rebuild
----------------------------------

``make signoff`` ran the project's own checks on the same layout before the
command. Their lines read as follows::

   check_floorplan: utilization 57.1% (start 53%, window 51% to 62%)
   check_floorplan: PASS, build/flow/final/rdma_retire.def
   check_cells: PASS, SLVT share 7.01% within 32.00%
   SCAN PASS
   rc_correlation: 1000 paths, mean error 4.20% (bias -3.25%), worst 7.44%
   report_clocks: clk    func_slow   27653     352.9     333.8     382.0    48.2        12.1
   report_clocks: FAIL, clk insertion delay 382.0 ps in func_slow, over 300 ps
   check_margins: placement    9_place                  65.1       80.0
   check_margins: FAIL, placement WNS 65.1 ps is under its margin of 80.0 ps
   check_margins: routing took 32.2 ps of the 50.0 ps kept at the tree

The four-state runs ``protocol`` and ``reset_clk`` passed with no cycle in
which a control output was unknown, and the scan shift passed on all 16
chains with no mismatch and no unknown bit. The clock and margin checks fail
on the insertion delay and the placement margin, which stand in
``signoff/pending``. The hand-off views were written one corner a session,
and read +21.22 ps of setup and +14.45 ps of hold at the slow corner, and
+310.12 ps and +3.41 ps at the fast one.

The bench of this run is that of commit ``8cf2a2b``. The four tests added
after it were judged on the same netlists by run r17, recorded in
``survivor_tests.rst``.
