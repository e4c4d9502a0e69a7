.. ---------------------------------------------------------------------------
.. r44_closing_run.rst    closing sign-off run of release 1.1
.. ---------------------------------------------------------------------------

==========================================
Run r44: the closing run of release 1.1
==========================================

Run r44 is ``make signoff SIGNOFF_JOBS=8`` from a clean clone of commit
``8689cb1`` into an empty build folder. That commit holds the RTL of
``1dc85eb``, unchanged since release 1.0, and changes the flow, the bench and
the views: the clock ECO stage ``15_eco_clock`` ahead of the hold ECO (run
r42), the faster fence search of the bench's reference model (run r43), and
the views that ``make views`` wrote from the layout of r42. The final DEF and
GDS of r44 equal those of r42 byte for byte (sha256 ``ecc0612f2016a2c0`` and
``178bdf8f81b6524b``), so the flow repeats exactly at 8 threads.

The whole run took 5,776 s (1 h 36 min), of which the sign-off command took
about 5,000 s. It ran with light work beside it, the DRC draws of section 4.

1 Layout
--------

The stage figures of the router are listed below, setup in mode func at SS and
hold at FF, with the margins of ``flow/margins.tcl``.

==============================  ==========  ==========  ==========
Stage                           Setup       Hold        Margin
==============================  ==========  ==========  ==========
Placement (margin check)        +96.6 ps    --          80 ps
Clock tree                      +68.2 ps    +9.7 ps     50 ps
Global route                    +46.7 ps    +9.9 ps     30 ps
Detailed route                  +27.6 ps    -6.0 ps     0 ps
Setup ECO                       +29.3 ps    +9.4 ps     10 ps
Clock ECO                       +28.9 ps    +7.1 ps     --
Hold ECO (final)                +28.9 ps    +13.6 ps    14 ps hold
==============================  ==========  ==========  ==========

The clock ECO's row is the hold ECO's opening read of its database (run r42
record, section 4). Global routing ended with an overflow of 254 tracks, and
detailed routing and fill with no violation. The clock ECO took 120 cells to
SLVT and moved no gate. The hold ECO added 2,822 cells and left 4 ends under
its 14 ps aim.

2 Project checks
----------------

The project's own checks gave the lines below::

   check_floorplan: utilization 58.0% (start 53%, window 51% to 62%)
   check_cells: PASS, SLVT share 6.29% within 32.00%
   report_clocks: clk    func_slow   27682     273.9     253.1     291.8    38.7        11.5
   report_clocks: clk    func_fast   27682     182.5     163.7     203.2    39.5        11.9
   report_clocks: PASS
   check_margins: routing took 39.3 ps of the 50.0 ps kept at the tree
   check_margins: PASS
   rc_correlation: 1000 paths, mean error 1.83% (bias -1.67%), worst 9.68%
   rc_correlation: PASS
   SCAN PASS
   protocol   exit 0  BENCH PASS  0 cycles with an unknown output
   reset_clk  exit 0  BENCH PASS  0 cycles with an unknown output
   check_views: slow ... 2260 port slacks compared, largest difference 0.51 ps
   check_views: fast ... 2260 port slacks compared, largest difference 0.29 ps

Every project script passed, the clock check among them, so no row of a
project script stands in ``signoff/pending``. The clk tree reads 291.8 ps of
insertion delay and 38.7 ps of skew at SS, and 39.5 ps of skew at FF, within
the 300 ps and 50 ps of specification section 6.4.

3 Sign-off
----------

The command's lines are listed below in the order in which the checks ended,
with their notes but those that repeat one for each scan input::

   signoff run signoff/rdma_retire.toml -j 8 --record

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      3 of 3 items passed, 1 s
   PASS  size         2 of 2 items passed, 35 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 73 s
   PASS  design       14 of 14 items passed, 166 s
   PASS  crossings    6 of 6 items passed, 225 s
   PASS  grid         7 of 7 items passed, 257 s
   PASS  equiv        6 of 6 items passed, 342 s
   PASS  placement    4 of 4 items passed, 499 s
   PASS  lvs          7 of 7 items passed, 1243 s
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  electrical   13 of 13 items passed, 1269 s
   PASS  parasitics   3 of 3 items passed, 1273 s
   PASS  corners      11 of 11 items passed, 1278 s
   PASS  slack        36 of 36 items passed, 1280 s
           note: paths that touch fakeram_256x128, fakeram_256x64 are estimates: the timing views are typical only
   PASS  coverage     3 of 3 items passed, 1285 s
   PASS  bench        16 of 16 items passed, 1310 s
   PASS  macros       11 of 11 items passed, 1596 s
   PASS  gatesim      24 of 24 items passed, 1692 s
   PASS  power        4 of 4 items passed, 1945 s
   PASS  drc          3 of 3 items passed, 2150 s
           note: the deck ran on 123 of the die's 612 windows; --seed draws others
           note: 243636 markers lie in 16 rules that stock blocks break too, and are not judged
   PASS  ir           2 of 2 items passed, 2250 s
   PASS  mutants      2 of 2 items passed, 2321 s
           note: survivor 1 (all): rtl/clock_gate.sv:12: ... clk inverted at pin CLK of u_request_intake.g_tail[53].u_gate_row.u_cell
   PASS  exceptions   3 of 3 items passed, 2992 s
   PASS  clocks       16 of 16 items passed, 2993 s
   PASS  constrained  19 of 19 items passed, 2993 s
   PASS  sdc          23 of 23 items passed, 2994 s
   PASS  rtl          7 of 7 items passed, 3087 s
           note: not a full proof: 12605 of 84739 compare points rest on 20000 random cycles (...)
   PASS  routing      6 of 6 items passed, 4994 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rdma_retire: 29 passed; not applicable: frozen, antenna, levels, faults, record

The bench check printed no note on the run time of the bench, which it gives
only over 40 s (87 s in r35). The constraint audit ended at 2,994 s, against
7,802 s in r35, and the routing check at 4,994 s, against 13,016 s. The main
figures, written to
``runs/signoff.csv``, are listed below against those of run r35.

==============================  ============  ============
Figure                          r35           r44
==============================  ============  ============
Setup slack, SS                 +57.4 ps      +55.2 ps
Hold slack, FF                  +11.6 ps      +11.7 ps
Power at the workload           102.6 mW      102.7 mW
Static IR drop, VDD             0.22%         0.22%
Static IR drop, VSS             0.23%         0.23%
Cells synthesized               118,077       118,077
Cells placed, without fill      146,990       146,952
Cell area                       22,678 um2    22,676 um2
Coverage, lines and branches    99.14, 99.20  99.14, 99.20
Mutants caught                  29/30, 19/20  29/30, 20/20
Clock insertion at SS, most     305.3 ps      291.8 ps
Clock skew at SS                52.2 ps       38.7 ps
==============================  ============  ============

The rtl check rests 12,605 of its 84,739 compare points on random simulation
(28,732 of 84,585 in r35), so it is still no full proof. Mutant 100, which
survived in r35, is caught by the directed test ``held_evict`` (run r36).

4 DRC over more of the die
--------------------------

The drc check draws 123 of the die's 612 windows of about 10 um for each seed.
It ran with six more seeds on the layout of r42, whose GDS equals that of r44,
each as ``signoff run signoff/rdma_retire.toml --only drc --seed N -j 2`` with
a folder of its own, beside the closing run. Each window's square was read from
the shapes of its cut GDS. The draws are listed below.

========  ==========  ==========================  ======================
Seed      Windows     Result                      Stock rules with
                                                  markers
========  ==========  ==========================  ======================
0 (r44)   123         PASS, 3 of 3 items          16 (243,636 markers)
11        123         PASS, 3 of 3 items          16 (243,190 markers)
12        123         PASS, 3 of 3 items          15 (243,829 markers)
13        123         PASS, 3 of 3 items          16 (250,843 markers)
14        123         PASS, 3 of 3 items          15 (247,697 markers)
15        123         PASS, 3 of 3 items          16 (250,554 markers)
16        123         PASS, 3 of 3 items          16 (245,574 markers)
========  ==========  ==========================  ======================

Together the seven draws covered 396 of the 612 windows (64.7%), and seeds
0 and 11 to 13 alone covered 324. No draw found a marker in a rule beyond those
that stock blocks break. The draw favours windows with more wires, so the
four rows of windows along the south edge, over the SRAM macros, had only 8 to
14 of their 34 windows checked, and the column along the west edge 1 of 18.
In all, 216 windows were not checked.

5 Not checked
-------------

* The routing check held nets with a non-default rule (the tree's trunk nets)
  to the LEF's spacing, not to that rule's, as its note says.
* Power and IR drop rest on the SRAMs' stated power and are estimates, as are
  the paths through the SRAMs, whose timing views are typical only.
