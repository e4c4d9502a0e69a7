.. ---------------------------------------------------------------------------
.. r50_macro_stacks.rst    RC correlation: power stacks over the macros
.. ---------------------------------------------------------------------------

=====================================================================
Runs r50 and r51: power stacks over the macros, and the closing run
=====================================================================

The layout of release 1.2 (runs r46 and r48) missed the RC correlation of the
requirements: worst error 12.08% against 10% on the 1,000 worst setup paths,
mean 2.69%. Run r50 lays out commit ``28ffeb4``, which thins the power stacks
over the SRAM macros, and run r51 is the closing sign-off run on that layout.

1 Cause
-------

The figures below were read on the final database, DEF and OpenRCX
parasitics of run r48.

The worst path ends at ``wd_in[30]`` of ROB bank 0's macro. Its last net
(``_083348_``) runs from an XNOR2x2 at x 198.8 um, y 47.8 um to the macro's
west pins at x 21.4 um. Its global route runs along y 37.6 um over the macro
row, 157 um of it on M6 and 19 um on M4. The routed wire holds 10.1 um of
M2, 4.7 of M3, 31.7 of M4, 28.9 of M5, 141.3 of M6 and 34.7 of M7, and 313
vias: 202 between M6 and M7 and 76 between M5 and M6. It weaves: short M6
pieces joined by M7 and M5 jogs every 0.6 to 1.1 um, between y 35.8 and
39.9 um. The next worst path, into ``wd_in[34]`` of the same macro, has 204
M6-M7 vias on its last net. At about 10 ohm a cut the vias add some 3 kohm to
some 3.7 kohm of wire, which the estimate from the straight global route does
not see: 55.5 ps of wire estimated against 171.9 ps extracted.

The cause of the weave is the supply stacks over the macros. The power grid
joined each M4 supply bar of a macro to every M9 strap that crosses it, with
single-cut stacks from V4 to V8: 55 rows of 14 stacks a net over each 256x64
macro, 178,408 shapes over the 12 macros. Each stack leaves a 54 nm square
pad on M6 (the enclosure of the M5-M6 via on both axes, and a fill for the
minimum area), which with the M6 spacing of 32 nm takes three M6 tracks
where it stands, and the rows are 0.384 um (six tracks) apart. In a window
20 um long and 10 um high over the macro row, 107 of the 153 M6 tracks passed
within the spacing of a pad, and each of them was cut every 1.152 um, the
strap pitch of its net; the 46 free tracks were taken by other nets. Over
the macro row M6 is the only horizontal layer (the macros take M1 to M4), so
the long nets into the macros' west pins had to weave between pads.

The per-layer R and C were not the cause. ``flow/rc_fit.py`` on the r48
routed block and its parasitics gave layer values within 2.5% of the fit of
run r16 (M4 capacitance +2.4%, M7 -2.3%, every resistance within 0.1%), and
the cut resistances within 0.1%. Trial r49 (nets over 150 um split at
placement) had read 14.73% on the same pins, so the length of the nets did
not explain the gap either.

Over the cells the stacks stand at every rail and take M6 tracks too, but
there M2 and M4 carry horizontal wire as well, and the stacks there carry
the cells' current (Design Specification, section 8.3), so they stay.

2 Change
--------

Commit ``28ffeb4`` makes two changes to the flow.

* The power grid stage removes the stacks over each macro but those of strap
  columns 3 and 10 of the 14 (``macro_stack_step`` of 7 in
  ``flow/settings.tcl``), so that each supply bar keeps two stacks a net and
  each M6 track over a macro is cut twice instead of 14 times, about 8 um
  apart. The stage stops with an error if a bar would lose all its stacks.
  It removed 153,800 shapes and kept 24,608. A macro draws a few mW (the budget's 3 mW
  for a 256x64 macro is 4.8 mA), so each of its 110 stacks a net carries about
  44 uA.
* ``flow/layer_rc.tcl`` is the fit on the r48 routed block.

3 Run r50: layout
-----------------

Run r50 is ``make build/flow/final/rdma_retire.gds check-margins check-clocks
rc-correlation check-final`` at commit ``28ffeb4`` from a clean clone into an
empty build folder, at 8 threads. It took 16.2 minutes. The stage figures of
the router are listed below against those of run r48, setup in mode func at
SS and hold at FF.

==============================  ==================  ==================  ==========
Stage                           r48                 r50                 Margin
==============================  ==================  ==================  ==========
Placement (margin check)        +94.8 ps            +102.2 ps           80 ps
Clock tree                      +64.5, +9.8 ps      +72.8, +7.7 ps      50 ps
Global route                    +57.5, +9.9 ps      +72.5, +9.9 ps      30 ps
Detailed route                  +52.7, -2.1 ps      +43.1, -6.7 ps      0 ps
Setup ECO                       +52.7, +6.9 ps      +43.7, +9.9 ps      10 ps
Clock ECO                       +44.7, +8.1 ps      +42.3, +7.5 ps      --
Hold ECO (final)                +44.5, +11.8 ps     +43.8, +12.5 ps     14 ps hold
==============================  ==================  ==================  ==========

Global routing ended with an overflow of 78 tracks on 78 gcell edges (108 in
r48), and detailed routing and fill with no violation. Detailed routing took
92 s (71 s in r48), and took 29.0 ps of the 50 ps kept at the tree (20.0 in
r48). The clock ECO took 91 cells to SLVT, and the hold ECO mended 2,557 ends
under its aim of 14 ps and left 11 under it, the worst at +12.5 ps.

The project's checks gave::

   check_floorplan: utilization 60.2% (start 53%, window 51% to 62%)
   check_cells: PASS, SLVT share 12.62% within 32.00%
   report_clocks: clk    func_slow   28011     279.9     264.4     291.7    27.3        11.4
   report_clocks: clk    func_fast   28011     186.9     171.7     204.4    32.7         9.7
   report_clocks: PASS
   check_margins: routing took 29.0 ps of the 50.0 ps kept at the tree
   check_margins: PASS
   rc_correlation: 1000 paths, mean error 1.83% (bias -0.74%), worst 6.54%
   rc_correlation: PASS

The worst path of the correlation now runs from ``wb_valid_q`` of bank 1 into
``wd_in[20]`` of that bank's macro (-6.54%), and the next worst are at 5.6%.
29 of the 1,000 paths end at a macro pin, against 446 in r48. The net into
``wd_in[30]`` of bank 0, routed along the same track, now holds 62 M6-M7 and
26 M5-M6 vias (202 and 76 before), and its path is no longer among the 1,000.
Over the macro row the routed M6 wire carries 22.4 M6-M7 vias per 100 um,
against 55.5 in r48; 35 nets hold more than 100 such vias, against 192.

``make views check-views`` on this layout wrote the views of commit
``52ade44``, which give every port's slack of the block's flat timing within
0.61 ps at SS and 0.65 ps at FF.

4 Run r51: closing sign-off
---------------------------

Run r51 is ``make signoff SIGNOFF_JOBS=8`` at commit ``849e8c1`` in the build
folder of run r50. The commits after ``28ffeb4`` add the views above, take the
``rc_correlation`` row out of ``signoff/pending`` and correct one sentence of
the Interface Specification, so every layout stage was kept, and the project
scripts and every check of the command ran again. The run took 5,646 s
(94 min), of which the sign-off command took 5,545 s. The project scripts gave
the lines of section 3 again, and::

   SCAN PASS
   protocol   exit 0  BENCH PASS  0 cycles with an unknown output
   reset_clk  exit 0  BENCH PASS  0 cycles with an unknown output
   check_views: 2260 port slacks compared, largest difference 0.61 ps
   check_views: 2260 port slacks compared, largest difference 0.65 ps

The command's lines are listed below in the order in which the checks ended,
with their notes but those that repeat one for each scan input::

   signoff run signoff/rdma_retire.toml -j 8 --record

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      3 of 3 items passed, 1 s
   PASS  size         2 of 2 items passed, 44 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 95 s
           note: constant outputs that are listed: 94
           note: unread inputs that are listed: 199
   PASS  design       14 of 14 items passed, 212 s
   PASS  placement    4 of 4 items passed, 302 s
   PASS  crossings    6 of 6 items passed, 372 s
           note: scan_en is taken as 0, so paths along the scan chains are not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  equiv        6 of 6 items passed, 794 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
   PASS  grid         7 of 7 items passed, 1629 s
   PASS  lvs          7 of 7 items passed, 1706 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128, fakeram_256x64
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  bench        16 of 16 items passed, 1740 s
           note: the runs took 44 s in all; over 40 s makes gatesim and mutants slow
   PASS  electrical   13 of 13 items passed, 1844 s
           note: neither Liberty nor the SDC limits fanout
   PASS  parasitics   3 of 3 items passed, 1847 s
   PASS  slack        36 of 36 items passed, 1856 s
           note: paths that touch fakeram_256x128, fakeram_256x64 are estimates: the timing views are typical only
   PASS  corners      11 of 11 items passed, 1856 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  coverage     3 of 3 items passed, 1966 s
   PASS  gatesim      24 of 24 items passed, 2434 s
   PASS  power        4 of 4 items passed, 2456 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of fakeram_256x64, fakeram_256x128 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  macros       11 of 11 items passed, 2526 s
   PASS  drc          3 of 3 items passed, 2734 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128, fakeram_256x64
           note: the deck ran on 123 of the die's 612 windows; --seed draws others
           note: 236928 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  ir           2 of 2 items passed, 2852 s
           note: static, with ideal supplies: VDD over its 293 pin shapes on M9; VSS over its 293 pin shapes on M9
   PASS  mutants      2 of 2 items passed, 2915 s
   PASS  rtl          7 of 7 items passed, 3244 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
           note: not a full proof: 29058 of 85572 compare points rest on 20000 random cycles (u_rob_banks.g_bank[7].u_sram.u_macro/addr_in[0], u_rob_banks.g_bank[7].u_sram.u_macro/addr_in[1], u_rob_banks.g_bank[7].u_sram.u_macro/addr_in[2] and 29055 more)
   PASS  exceptions   3 of 3 items passed, 3734 s
   PASS  constrained  19 of 19 items passed, 3735 s
   PASS  clocks       16 of 16 items passed, 3735 s
   PASS  sdc          23 of 23 items passed, 3735 s
   PASS  routing      6 of 6 items passed, 5545 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rdma_retire: 29 passed; not applicable: frozen, antenna, levels, faults, record

The main figures, written to ``runs/signoff.csv``, are listed below against
those of run r48.

==============================  ============  ============
Figure                          r48           r51
==============================  ============  ============
Setup slack, SS                 +56.6 ps      +91.1 ps
Hold slack, FF                  +9.9 ps       +11.8 ps
Power at the workload           102.6 mW      103.1 mW
Static IR drop, VDD             0.25%         0.66%
Static IR drop, VSS             0.29%         0.65%
Cells synthesized               123,259       123,259
Cells placed, without fill      153,976       157,772
Cell area                       23,635 um2    23,894 um2
Coverage, lines and branches    99.16, 99.24  99.16, 99.24
Mutants caught                  30/30, 20/20  30/30, 20/20
Random-tag rate, bench seed     841           841
Sequential rate                 877           877
Clock insertion at SS, most     289.4 ps      291.7 ps
Clock skew at SS                34.8 ps       27.3 ps
==============================  ============  ============

The worst setup path at sign-off runs from ``wb_valid_q`` of bank 1 into
``wd_in[20]`` of its macro, the worst end of the router too, which read it at
+43.8 ps; the sign-off figure of a path into a macro is an estimate on the
macros' typical-only views. Hold at FF is +11.8 ps between registers (from
``wb_codeword_q[30]`` of bank 2 into the scan input of ``wb_codeword_q[37]``
of bank 0), and the worst input holds with +14.3 ps (``ts_time[38]``), both
above the 10 ps that the flow keeps for the parent.

The static drop at sign-off now lies at the macros (4.59 mV on VDD at bank 3's
macro, 4.58 mV on VSS at bank 7's), each fed by two stacks a bar, where in run
r48 it lay at clock buffers (1.72 and 2.02 mV). It stays within the 2% of
each rail. The project's check at placement (``make check-power``, with the
macros at their budget's power) read 6.93 mV (1.10%) on VDD and 5.28 mV
(0.84%) on VSS on the placement of run r50, against 4.36 mV and 3.31 mV in
the CI run at commit ``d8ae435``, whose placement is that of run r48. The
same analysis, run by hand with each node's voltage written out, puts the
worst point of both placements at a cell at the end of a row beside the east
context macro (x 283.1 um, y 60.2 and 60.8 um), and the macros' own nodes at
about 2.3 mV on VDD in r50 against 0.3 mV in r48.

The SLVT share of the final layout rose from 6.75% to 12.62%, and the
placed cells by 3,796 on the same synthesized netlist; neither rise was
traced.

The bench's runs took 44.2 s in all, over the 40 s that the command advises
for its gate-level and mutation checks, where run r48 read 36.0 s on the
same RTL and bench with the same count of checks side by side. The two
checks passed; the miss is listed open in the README. The rtl check rested
29,058 of its 85,572 compare points on random simulation, against 12,524 in
run r48 on the same synthesized netlist.

5 Not checked
-------------

* The drc check drew 123 of the die's 612 windows.
* The routing check held nets with a non-default rule (the tree's trunk nets)
  to the LEF's spacing, not to that rule's.
* Power and IR drop rest on the SRAMs' stated power and are estimates, as are
  the paths through the SRAMs, whose timing views are typical only.
* The bank-0 write-data nets and the M6 weave were measured on the r48 and
  r50 layouts only; no layout with another stack count was run.
