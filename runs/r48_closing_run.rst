.. ---------------------------------------------------------------------------
.. r48_closing_run.rst    closing sign-off run of release 1.2
.. ---------------------------------------------------------------------------

==========================================
Run r48: the closing run of release 1.2
==========================================

Run r48 is ``make signoff SIGNOFF_JOBS=8`` at commit ``e83f92e``. It was
started from a clean clone of commit ``31ef02e`` into an empty build folder,
which holds the RTL of ``d4f3e46`` (the six mends of runs r45 to r47) and the
views that ``make views`` wrote from the layout of run r46. The layout of that
start equals that of r46: same stage figures, same final DEF (sum
``fc4d8ab9a1f533f0``), so the sign-off command's rebuilt check passed. Its
sign-off then stopped on the bench:

::

   FAIL  design       13 of 14 items passed, 212 s
           fail bench/parameters: 1 overrides of the design's parameters: tb/rdma_retire_tb.sv:105 rdma_retire #
   ERROR mutants      0 of 1 items passed, 229 s
           error run: the bench does not build: %Error-PINNOTFOUND: tb/rdma_retire_tb.sv:106:6: Parameter not found: 'BANKS'

The bench had been given a ``BANKS`` override for runs at other bank counts,
which the design check refuses and which the gate-level netlists cannot take.
Commits ``aeb64e9`` and ``e83f92e`` take the override out and build another
bank count from a run-time copy of the top. They change only the bench and its
make include, so ``make signoff`` at ``e83f92e`` in the same build folder kept
every layout stage and ran the project scripts and every check of the command
again. The whole second pass took 5,943 s (99 min), of which the sign-off command took 5,843 s.

1 Layout
--------

The stage figures of the router are listed below, setup in mode func at SS and
hold at FF, with the margins of ``flow/margins.tcl``.

==============================  ==========  ==========  ==========
Stage                           Setup       Hold        Margin
==============================  ==========  ==========  ==========
Placement (margin check)        +94.8 ps    --          80 ps
Clock tree                      +64.5 ps    +9.8 ps     50 ps
Global route                    +57.5 ps    +9.9 ps     30 ps
Detailed route                  +52.7 ps    -2.1 ps     0 ps
Setup ECO                       +52.7 ps    +6.9 ps     10 ps
Clock ECO                       +44.7 ps    +8.1 ps     --
Hold ECO (final)                +44.5 ps    +11.8 ps    14 ps hold
==============================  ==========  ==========  ==========

Global routing ended with an overflow of 109 tracks on 108 gcell edges, and
detailed routing and fill with no violation.

2 Project checks
----------------

The project's own checks gave the lines below::

   check_floorplan: utilization 59.7% (start 53%, window 51% to 62%)
   check_cells: PASS, SLVT share 6.75% within 32.00%
   report_clocks: clk    func_slow   28011     272.2     254.6     289.4    34.8        11.0
   report_clocks: clk    func_fast   28011     181.8     166.3     205.1    38.8        11.1
   report_clocks: PASS
   check_margins: routing took 20.0 ps of the 50.0 ps kept at the tree
   check_margins: PASS
   rc_correlation: 1000 paths, mean error 2.69% (bias -2.07%), worst 12.08%
   rc_correlation: FAIL, worst error over 10.0%
   rc_correlation: failed, listed in signoff/pending
   SCAN PASS
   protocol   exit 0  BENCH PASS  0 cycles with an unknown output
   reset_clk  exit 0  BENCH PASS  0 cycles with an unknown output
   check_views: slow ... 2260 port slacks compared, largest difference 0.93 ps
   check_views: fast ... 2260 port slacks compared, largest difference 0.77 ps

Every project script passed but the RC correlation, whose miss is traced in
the record of runs r45 to r47 (section 4) and stands in ``signoff/pending``.

3 Sign-off
----------

The command's lines are listed below in the order in which the checks ended,
with their notes but those that repeat one for each scan input, and without
the lock check's line, which the text below gives::

   signoff run signoff/rdma_retire.toml -j 8 --record

   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      3 of 3 items passed, 2 s
   PASS  size         2 of 2 items passed, 40 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 80 s
           note: constant outputs that are listed: 94
           note: unread inputs that are listed: 199
   PASS  placement    4 of 4 items passed, 183 s
   PASS  design       14 of 14 items passed, 223 s
   PASS  grid         7 of 7 items passed, 224 s
   PASS  crossings    6 of 6 items passed, 281 s
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  equiv        6 of 6 items passed, 922 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
   PASS  bench        16 of 16 items passed, 1223 s
   PASS  coverage     3 of 3 items passed, 1289 s
   PASS  macros       11 of 11 items passed, 1378 s
   PASS  electrical   13 of 13 items passed, 1551 s
           note: neither Liberty nor the SDC limits fanout
   PASS  parasitics   3 of 3 items passed, 1554 s
   PASS  slack        36 of 36 items passed, 1562 s
           note: paths that touch fakeram_256x128, fakeram_256x64 are estimates: the timing views are typical only
   PASS  corners      11 of 11 items passed, 1562 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  lvs          7 of 7 items passed, 1645 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128, fakeram_256x64
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  gatesim      24 of 24 items passed, 2474 s
   PASS  power        4 of 4 items passed, 2549 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of fakeram_256x64, fakeram_256x128 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  drc          3 of 3 items passed, 2814 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128, fakeram_256x64
           note: the deck ran on 123 of the die's 612 windows; --seed draws others
           note: 239306 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  ir           2 of 2 items passed, 2845 s
           note: static, with ideal supplies: VDD over its 293 pin shapes on M9; VSS over its 293 pin shapes on M9
   PASS  mutants      2 of 2 items passed, 2978 s
   PASS  rtl          7 of 7 items passed, 3441 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
           note: not a full proof: 12524 of 85572 compare points rest on 20000 random cycles (u_rob_banks.g_bank[7].u_sram.u_macro/addr_in[0], u_rob_banks.g_bank[7].u_sram.u_macro/addr_in[1], u_rob_banks.g_bank[7].u_sram.u_macro/addr_in[2] and 12521 more)
   PASS  exceptions   3 of 3 items passed, 3921 s
   PASS  clocks       16 of 16 items passed, 3923 s
   PASS  constrained  19 of 19 items passed, 3923 s
   PASS  sdc          23 of 23 items passed, 3923 s
   PASS  routing      6 of 6 items passed, 5843 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rdma_retire: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

The lock check was not applicable, because no lock folder stood beside the
checkout when the run began.
Run alone afterwards from the same checkout, with the lock in place, it gave
``PASS  lock  2 of 2 items passed``. The main figures, written to
``runs/signoff.csv``, are listed below against those of run r44.

==============================  ============  ============
Figure                          r44           r48
==============================  ============  ============
Setup slack, SS                 +55.2 ps      +56.6 ps
Hold slack, FF                  +11.7 ps      +9.9 ps
Power at the workload           102.7 mW      102.6 mW
Static IR drop, VDD             0.22%         0.25%
Static IR drop, VSS             0.23%         0.29%
Cells synthesized               118,077       123,259
Cells placed, without fill      146,952       153,976
Cell area                       22,676 um2    23,635 um2
Coverage, lines and branches    99.14, 99.20  99.16, 99.24
Mutants caught                  29/30, 20/20  30/30, 20/20
Random-tag rate, bench seed     838           841
Sequential rate                 878           877
Clock insertion at SS, most     291.8 ps      289.4 ps
Clock skew at SS                38.7 ps       34.8 ps
==============================  ============  ============

Hold at FF is +9.9 ps at the input ``req_data[47]``, 0.1 ps under the 10 ps
that the flow keeps for the parent. Between registers it is +10.9 ps. The
mutation check caught every mutant of both draws, mutant 1 among them, which
survived in runs r35 and r44.

4 Not checked
-------------

* The drc check drew 123 of the die's 612 windows. Seeds 11 to 13 on this
  layout, at ``-j 2`` each, were stopped unfinished after 42 minutes.
* The routing check held nets with a non-default rule (the tree's trunk nets)
  to the LEF's spacing, not to that rule's.
* Power and IR drop rest on the SRAMs' stated power and are estimates, as are
  the paths through the SRAMs, whose timing views are typical only.
