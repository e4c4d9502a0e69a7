.. ---------------------------------------------------------------------------
.. r32_closing_candidate.rst    layouts of the reviewed RTL, runs r30 to r32
.. ---------------------------------------------------------------------------

=======================================================
Runs r30 to r32: layouts of the reviewed held-pick RTL
=======================================================

Runs r30 to r32 took the RTL of commit ``1dc85eb`` (the held pick, its
context prefetch and the review's fix that holds the install while P1 is
stalled) through the flow with the clock tree of run r21, the refitted
per-layer RC and the ECO aims of commit ``73e5a38``. Each run fixed what the
one before showed. Run r32 is the candidate for the closing run.

Run r30: placement repair stopped short
---------------------------------------

The RTL of r30 differs from that of run r26 by one term of one enable, but
its placement ended at +40.4 ps in the router (+54.6 ps in the margin check)
where r26 had +81.3 ps. The worst paths ran from P2's entry register through
the context update and its encoder to the context macro's write data, the
same logic that r26 had closed with SLVT cells and rebuffering. The router's
log says why it stopped::

   [INFO RSZ-9933] Room was not short (23535 um^2 free, 110.6 % of the
   cells): further steps gained less than they cost (rows marked x). At this
   slack 1 % of the period is worth 2.5 % of area.

Global routing then ended at +11.2 ps against its 30 ps margin. The router's
price of area for a percent of period is raised to 10% in
``tools/router_settings.tcl`` (commit ``4da7bbf``), since the outline has room.

Run r31: hold repair at the tree took the setup margin
------------------------------------------------------

With the new price, placement reached +83.9 ps for 0.7% more cell area. At
the tree, setup repair reached +97.3 ps, and the 9,914 hold buffers that
followed left +43.9 ps, under the tree's 50 ps. The tree's hold repair now
keeps that margin (commit ``85c1e8f``). Run r26 had also shown that setup
repair can remove a port's own buffer, which fails sign-off's electrical
check, so the router keeps them (commit ``cbbfe9b``). The hold ECO of r31 left
159 ends under 14 ps once its cells were routed. A second pass of the hold
ECO was tried on r32 and taken back (commit ``73c7e4b``): its routing moved
neighbouring nets, and 69 ends fell under 14 ps where one had before it.

Run r32: the candidate
----------------------

The stage figures of the three runs are listed below, from the router (func,
setup at SS and hold at FF) and from ``flow/check_margins.tcl`` for placement.

=================================  ==========  ==========  ==========
Figure                             r30         r31         r32
=================================  ==========  ==========  ==========
Placement, router                  +40.4 ps    +83.9 ps    +89.1 ps
Placement, margin check            +54.6 ps    --          +96.6 ps
Clock tree (margin 50 ps)          +70.0 ps    +43.9 ps    +80.3 ps
Global route (margin 30 ps)        +11.2 ps    +57.5 ps    +32.0 ps
Global-route overflow (tracks)     151         172         241
Detailed route                     +22.3 ps    +61.5 ps    +17.7 ps
Setup ECO (cuts' resistance)       +23.0 ps    +61.6 ps    +19.2 ps
Hold ECO, setup                    +23.1 ps    +61.6 ps    +19.9 ps
Hold ECO, hold at FF               +12.8 ps    +8.9 ps     +14.0 ps
Ends under 14 ps after the ECO     55          159         1
=================================  ==========  ==========  ==========

On r32 the project's checks gave the following.

* ``check_margins``: placement +96.6, tree +80.3, global route +32.0 and
  extracted +19.9 ps meet their margins, but the extracted WNS is 60.4 ps
  below the tree's, over the 50 ps allowed. Global routing's hold mending
  (733 delay cells) took the setup from +65.9 to +32.0 ps before its repair
  stopped at the 30 ps margin, and routing took 14.3 ps after that.
* ``report_clocks``: insertion delay of clk 308.7 ps at most and 277.3 ps on
  average at SS, skew 54.9 ps, port spread 17.0 ps. The tree of run r21 was
  tuned on the placement of r16, and its gate moves do not carry over to
  this placement whole: insertion misses 300 ps by 8.7 ps and skew misses
  50 ps by 4.9 ps.
* ``check_floorplan``: utilization 57.9% within the window of 51 to 62%.
* ``check_cells``: SLVT share 4.39%.

The RC correlation (``make rc-correlation``) compares the estimated and
extracted delays of the 1,000 worst setup paths of r32, with the per-layer
values fitted on r16's extraction with the cuts' resistance::

   rc_correlation: 1000 paths, mean error 2.50% (bias -2.42%), worst 16.16%
   rc_correlation: FAIL, worst error over 10.0%

The mean meets its 5% and the worst misses its 10%. The worst path ends at
``wd_in[55]`` of ROB bank 0's SRAM (1,251 ps extracted against 1,049 ps
estimated), and the three next worst, between 7% and 10%, also end at SRAM
write data. Their nets run through the crowded strip above the macro row,
where routing detoured them, which no per-layer value can foresee. The row
``rc_correlation`` lists it.

The sign-off command was run on r32 with every check but the bench, gate-level
simulation, coverage, mutants, DRC and LVS, beside other runs::

   signoff run signoff/rdma_retire.toml --only lock,size,structure,crossings,equiv,rtl,
       placement,macros,grid,routing,power,ir,corners,parasitics,slack,clocks,
       electrical,sdc,constrained,exceptions -j 4

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 81 s
   PASS  structure    7 of 7 items passed, 151 s
   PASS  placement    4 of 4 items passed, 366 s
   PASS  crossings    6 of 6 items passed, 468 s
   PASS  grid         7 of 7 items passed, 1214 s
   PASS  equiv        6 of 6 items passed, 1225 s
   PASS  macros       11 of 11 items passed, 2441 s
   PASS  electrical   13 of 13 items passed, 2589 s
   PASS  parasitics   3 of 3 items passed, 2594 s
   PASS  slack        36 of 36 items passed, 2602 s
   PASS  corners      11 of 11 items passed, 2602 s
   PASS  power        4 of 4 items passed, 3121 s
   PASS  rtl          7 of 7 items passed, 3189 s
   PASS  ir           2 of 2 items passed, 3520 s
   PASS  exceptions   3 of 3 items passed, 6069 s
   PASS  constrained  19 of 19 items passed, 6071 s
   PASS  clocks       16 of 16 items passed, 6071 s
   PASS  sdc          23 of 23 items passed, 6072 s

The routing check had not ended when this record was written, after
1 h 42 min; in run r16 it took 4 h 33 min. The worst setup slack of the
sign-off sessions is +50.8 ps at SS and the worst hold +12.2 ps at FF, in
func and in shift, so hold now keeps the 10 ps meant for flat timing at the
parent. Static drop is 0.22% on VDD and 0.24% on VSS. The electrical check
passes with every port's own buffer kept. The constraint audit ended within
the doubled time-out on this layout too.

Run r33: bench, coverage and mutants
------------------------------------

The checks that the bench feeds were run on the RTL and bench of commit
``a43ab51`` (the RTL of r32 with the directed tests of run r28)::

   signoff run signoff/rdma_retire.toml --only bench,coverage,mutants -j 4

   PASS  bench        16 of 16 items passed, 919 s
           note: the runs took 66 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     3 of 3 items passed, 981 s
   PASS  mutants      2 of 2 items passed, 1513 s
           note: survivor 1 (all): rtl/clock_gate.sv:12: ... clk inverted at pin CLK of u_request_intake.g_tail[53].u_gate_row.u_cell
           note: survivor 100 (control): rtl/ordering_engine.sv:922: '~held_qp_valid_q' stuck at 1 in '~held_qp_valid_q | (prefetch_sent_q & ~prefetch_install)', in the logic of u_ordering_engine.prefetch_done_q

The figures were 878 (sequential tags), 838 (random tags), 1,000 (peak) and
8 cycles (DMA command), with 99.14% of lines and 99.20% of branches covered
and 29 of 30 and 19 of 20 mutants caught. Mutant 100 is new with the held
pick. Read from the RTL, it only lets a held pick's context be prefetched
again after another install has evicted it, which changes how often the
context macro is read and no value at the ports. That was not proven, and no
test separates it. Gate-level simulation was not run on the new netlists.

A restructure of the banks' write-back codeword (decode and encode side by
side) was proven equal to the RTL, by simulation over 5.6 million vectors and
by a combinational equivalence check, but it gave no gain at placement, so it
stands on the branch ``writeback`` (commit ``bc456d1``) and is not merged.
