.. ---------------------------------------------------------------------------
.. r35_closing_run.rst    the closing sign-off run from a clean checkout
.. ---------------------------------------------------------------------------

=====================================
Run r35: the closing sign-off run
=====================================

Run r35 is ``make signoff`` from a clean clone of commit ``d698f40`` into an
empty build folder. That commit holds the RTL of ``1dc85eb``, the flow of run
r32 with the clock tree of run r34, and the views that ``make views`` wrote
from r34's final layout. The layout that r35 built equals that of r34 in every
stage figure, so the flow repeats exactly at 8 threads.

The inputs of the sign-off command were built first (``make signoff-inputs``,
27 minutes), then the command ran with eight checks side by side
(``make signoff SIGNOFF_JOBS=8``). Its sessions were read at about 3 to 4 GB
each and its own process at up to 12 GB, within the 47 GB of the machine. The
job count went from 4 to 8 because the DRC windows waited for free slots in
run r16, which took 4 h 40 min. The routing check runs its tiles one after
another, and they waited for the command's memory while the constraint audit
ran, so it ended last.

Layout
------

The stage figures of the router are listed below, setup in func at SS and hold
at FF, with the margins of ``flow/margins.tcl``.

==============================  ==========  ==========  ==========
Stage                           Setup       Hold        Margin
==============================  ==========  ==========  ==========
Placement (margin check)        +96.6 ps    --          80 ps
Clock tree                      +68.2 ps    +9.7 ps     50 ps
Global route                    +46.7 ps    +9.9 ps     30 ps
Detailed route                  +27.6 ps    -6.0 ps     0 ps
Setup ECO                       +29.3 ps    +9.4 ps     10 ps
Hold ECO (final)                +29.2 ps    +12.3 ps    14 ps hold
==============================  ==========  ==========  ==========

Global routing ended with an overflow of 254 tracks, and detailed routing and
fill with no violation. The hold ECO added 2,865 cells in two rounds and left
53 ends under its 14 ps aim, the worst at +12.3 ps.

Project checks
--------------

The project's own checks gave the lines below::

   check_floorplan: utilization 58.0% (start 53%, window 51% to 62%)
   check_cells: PASS, SLVT share 6.20% within 32.00%
   report_clocks: clk    func_slow   27682     275.4     253.1     305.3    52.2        13.8
   report_clocks: clk    func_fast   27682     183.0     163.6     205.9    42.4        14.0
   report_clocks: FAIL, 2 faults
   check_clocks: failed, listed in signoff/pending
   check_margins: routing took 39.0 ps of the 50.0 ps kept at the tree
   check_margins: PASS
   rc_correlation: 1000 paths, mean error 1.90% (bias -1.76%), worst 9.71%
   rc_correlation: PASS
   SCAN PASS
   protocol   exit 0  BENCH PASS  0 cycles with an unknown output
   reset_clk  exit 0  BENCH PASS  0 cycles with an unknown output
   check_views: slow ... 2260 port slacks compared, largest difference 0.52 ps
   check_views: fast ... 2260 port slacks compared, largest difference 0.29 ps

Every check passes but the clock tree's, whose insertion delay of 305.3 ps and
skew of 52.2 ps at SS miss 300 ps and 50 ps (``check_clocks`` in
``signoff/pending``, as in run r34). The margin check and the RC correlation
now pass, so their rows were taken out of ``signoff/pending``. Routing took
39.0 ps of the tree's 50 ps, where r32 lost 60.4 ps with the older tree. The
cause of the difference was not traced beyond the stage figures: r34's tree
left global routing 700 hold delay cells where r32 had 733, and global routing
ended at +46.7 ps against +32.0 ps. The worst RC error is 9.71%, just under
the 10% limit. The three worst paths, between 9.0% and 9.7%, end at SRAM write
data of ROB banks 0 and 1 (``wd_in[18]`` of bank 1 first), the class of path
that failed on r32, and three more lie between 7% and 8%.

Sign-off
--------

The command ran for 3 h 37 min, and the whole ``make signoff`` for 3 h 40 min
after the 27 minutes of its inputs. Its lines are listed below in the order in
which the checks ended, with their notes but those that repeat one for each
scan input::

   signoff run signoff/rdma_retire.toml -j 8 --record

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      3 of 3 items passed, 3 s
   PASS  size         2 of 2 items passed, 117 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 166 s
   PASS  placement    4 of 4 items passed, 211 s
   PASS  design       14 of 14 items passed, 265 s
   PASS  grid         7 of 7 items passed, 430 s
   PASS  equiv        6 of 6 items passed, 909 s
   PASS  lvs          7 of 7 items passed, 1442 s
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  crossings    6 of 6 items passed, 1649 s
   PASS  bench        16 of 16 items passed, 1887 s
           note: the runs took 87 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     3 of 3 items passed, 3047 s
   PASS  electrical   13 of 13 items passed, 3284 s
   PASS  parasitics   3 of 3 items passed, 3300 s
   PASS  slack        36 of 36 items passed, 3313 s
           note: paths that touch fakeram_256x128, fakeram_256x64 are estimates: the timing views are typical only
   PASS  corners      11 of 11 items passed, 3313 s
   PASS  macros       11 of 11 items passed, 3628 s
   PASS  power        4 of 4 items passed, 4140 s
   PASS  gatesim      24 of 24 items passed, 4262 s
   PASS  rtl          7 of 7 items passed, 4916 s
           note: not a full proof: 28732 of 84585 compare points rest on 20000 random cycles (...)
   PASS  ir           2 of 2 items passed, 4990 s
   PASS  drc          3 of 3 items passed, 5566 s
           note: the deck ran on 123 of the die's 612 windows; --seed draws others
           note: 243645 markers lie in 16 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 5810 s
           note: survivor 1 (all): rtl/clock_gate.sv:12: ... clk inverted at pin CLK of u_request_intake.g_tail[53].u_gate_row.u_cell
           note: survivor 100 (control): rtl/ordering_engine.sv:922: '~held_qp_valid_q' stuck at 1 in ..., in the logic of u_ordering_engine.prefetch_done_q
   PASS  exceptions   3 of 3 items passed, 7796 s
   PASS  constrained  19 of 19 items passed, 7800 s
   PASS  clocks       16 of 16 items passed, 7800 s
   PASS  sdc          23 of 23 items passed, 7802 s
   PASS  routing      6 of 6 items passed, 13016 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rdma_retire: 29 passed; not applicable: frozen, antenna, levels, faults, record

The main figures, written to ``runs/signoff.csv``, are listed below against
those of run r16, the last full run before.

==============================  ============  ============
Figure                          r16           r35
==============================  ============  ============
Setup slack, SS                 +38.7 ps      +57.4 ps
Hold slack, FF                  +9.1 ps       +11.6 ps
Power at the workload           99.8 mW       102.6 mW
Cell area                       22,161 um2    22,678 um2
Wire length                     1.444 m       1.452 m
Synthesized cells               118,065       118,077
Verdict                         FAIL          PASS
==============================  ============  ============

The bench gave 878 per 1,000 cycles with sequential tags, 838 with random
tags, 1,000 at the peak and 8 cycles from completion to DMA command, with
99.14% of lines and 99.20% of branches covered, and 29 of 30 and 19 of 20
mutants caught.

What was not judged
-------------------

* The DRC deck ran on 123 of the die's 612 windows, as the command draws
  them, and 243,645 markers of 16 rules that the stock cells break too were
  not judged.
* The rtl check proved 55,853 of 84,585 compare points, and the others rest on
  20,000 random cycles.
* The SRAM macros have typical timing views only, and their power is what
  the limits state, so paths through them, power and IR drop are estimates.
* The bench took 87 s against the 40 s advised, on a machine that ran other
  jobs beside it.
* The clock tree misses its limits (above), and the hold ECO left 53 ends
  under its 14 ps aim, the worst at +12.3 ps in the router and +11.6 ps at
  sign-off.

The layout was built a third time in a new clone with an empty ``HOME``
(``make test`` in 18.2 minutes and ``make handoff`` in 20.1 minutes). Its
final DEF had the same SHA-256 sum as r35's (``cf1fb47b37e4ba87``), and its
views equalled those in ``views/``.
