.. ---------------------------------------------------------------------------
.. r21_clock_tree.rst    clk tree designed from the floorplan
.. ---------------------------------------------------------------------------

========================================
Run r21: clk tree from the floorplan
========================================

The clk tree of run r16 reached 382.0 ps of insertion delay at most and 352.9 ps
on average at SS, read on the final extraction, against the 300 ps of
specification section 6.4. Run r21 built the tree again from the placed
database of r16, in three attempts on the branch ``tree``, each judged at the
tree stage and at global routing. The last one was taken through detailed
routing and both ECO stages.

Cause
-----

The clk port is on the west edge at y = 89.6 um, and the 27,641 registers and
12 SRAMs of clk have their centroid at (185.1, 109.2) um. In r16 the root buffer stands at the
port and drives 163 um of wire to the first branch. The builder's upper levels
have few loads each (1, 1, 5, 22 and 66 buffers in the first five levels), so
the latest registers sat seven stages from the port. Its leaves were LVT BUFx4
and BUFx8 cells and its gates ICGx5 cells, at 40 to 57 ps a stage. The late
arrivals along the latest path of the r16 tree stage were these::

   clkbuf_0_clk             BUFx24    21.8 ->  61.1   163 um to the next stage
   clkbuf_1_0__f_clk        BUFx12    83.1 -> 138.0   5 loads over 259 um
   clkbuf_2_3__f_clk        BUFx12   155.9 -> 209.2
   clkbuf_3_7__f_clk        BUFx8    212.8 -> 254.5
   clkbuf_leaf_55_clk       BUFx4    255.0 -> 311.9
   g_tail[290].u_gate_row   ICGx5    312.5 -> 354.9
   clkbuf_leaf_0__029026_   BUFx4    356.5 -> 400.3

About 15,300 of the 27,641 registers of clk sit behind one of its 660 clock
gates. The 108 gates with 40 or more registers stand near their enable logic,
on average 39 um from the middle of their registers, which spread over up to
280 um. The tree builder leaves such a gate where it stands, and its wide
branch then sets the latest arrival of the whole tree.

Attempts
--------

Attempt 1 (commit ``676b515``) changed the cells and the trunk. The tree is
built of BUFx24, BUFx16f and BUFx12f only, which at SS and 23 fF take 27 ps for
the BUFx12f against 34 ps for the BUFx12 and 39 ps for the BUFx8. Every gate is
an ICGx8DC (24 ps at 11.5 fF, against 36 ps for the ICGx5). The SRAM clock
buffers are BUFx12f. After the tree is built, the 149 buffers ahead of the gates
that drive no register are swapped for their SLVT twins. They are shared by
many registers each, so the swap took 37 ps off the mean for 0.13% of the
cells. The nets of the first three levels (seven nets) are routed on M6 and M7.
The mean fell from 347.7 to 270.2 ps, but 190 registers still came after
290 ps, all behind four gates. Along the latest of them, a BUFx24 drives nine
loads over 261 um, with 38 ps of wire up to the gate of ROB bank 0 entry 2,
and the gate then drives 110 um to its leaves. The skew (50.3 ps) and the stage
WNS (47.6 ps) missed their limits.

Attempt 2 (commit ``9e56c5f``) hangs each gate whose branch is more than 15 ps
late on one of the three tree nets whose arrival and distance suit it best. A
move stands only where the gate comes closer to its aim with no more sinks over
10 ps off and no worse worst offset, as the SRAM moves already did. The 18
moves took the latest arrival to 297.6 ps. The gate of request queue entry 3
overshot to 15.1 ps early, and the ACK response gate came 24.4 ps late,
against 13.0 ps in attempt 1, once the moves had added load to the tree nets.
The skew rose to 51.6 ps.

Attempt 3 (commit ``fc109f0``) gives the gates a second round, in which every
gate still more than 15 ps off, early or late, is tried again with the
arrivals measured afresh. With 20 moves the tree meets its three limits at the
tree stage, and global routing meets its margin.

Results
-------

The figures of each attempt are listed below. Insertion delay, skew and port
spread are those of ``flow/report_clocks.tcl`` in func at SS. At the tree
stage and at global routing it reads the placement estimates, so both stages
give the same figures to 0.1 ps. Tree buffers are those that the builder made
for clk. Overflow is that of the repaired global route, and the SLVT share is
that of the global-route database.

==============================  ===========  ===========  ===========  ===========
Figure                          r16          Attempt 1    Attempt 2    Attempt 3
==============================  ===========  ===========  ===========  ===========
Insertion delay, at most        377.6 ps     307.1 ps     297.6 ps     290.6 ps
Insertion delay, mean           347.7 ps     270.2 ps     270.1 ps     270.2 ps
Skew                            43.9 ps      50.3 ps      51.6 ps      44.6 ps
Port spread                     7.1 ps       13.3 ps      11.2 ps      11.3 ps
Tree buffers                    1,079        886          886          886
Hold cells at the tree stage    8,231        9,222        9,335        9,427
Tree WNS (margin 50 ps)         +53.4 ps     +47.6 ps     +53.7 ps     +53.7 ps
Global route WNS (margin 30)    +30.3 ps     +37.5 ps     +58.1 ps     +51.1 ps
Overflow, tracks on edges       85 on 84     85 on 83     77 on 76     114 on 113
SLVT share at global route      5.53%        13.66%       14.85%       13.65%
==============================  ===========  ===========  ===========  ===========

Attempt 3 meets the insertion, skew, spread and margin limits at both stages,
but its repaired global route ends with 114 tracks of overflow on 113 gcell
edges against 85 on 84 for r16. The overflow lies in the same place in every
run, along the top edge of the macro row between x = 140 and 200 um, where the
router finds 108% of what detailed routing can fill in r16 and r21 alike.
The first routes overflowed by 109 tracks in r16 and by 97, 80 and 124 tracks
in the three attempts, so the figure moves by some 20 tracks between runs of
one placement. Gated leaf nets of the ROB entries take part in the overflow,
in 43 entries of the congestion report against 34 for r16, and no trunk net
does.

Routed layout
-------------

Attempt 3 was taken through detailed routing, fill, the setup ECO and the hold
ECO. Detailed routing ended with no violation and an extracted WNS of
+45.3 ps, 8.4 ps under the tree stage (r16: +3.3 ps, 50.1 ps under).
The setup ECO touched 219 nets and ended at +49.5 ps, and the hold ECO added
2,905 cells. The checks on the final database read as follows::

   report_clocks: clk    func_slow   27653     274.6     253.8     295.2    41.4        13.7
   report_clocks: clk    func_fast   27653     186.0     169.2     202.6    33.4         9.0
   report_clocks: PASS
   check_margins: placement    9_place                  65.1       80.0
   check_margins: cts          10_cts                   53.7       50.0
   check_margins: route        11_global_route          51.1       30.0
   check_margins: detail_route 15_eco_hold             -41.9        0.0
   check_margins: routing took 95.6 ps of the 50.0 ps kept at the tree

The clock figures are read on the extraction with the cuts' resistance, as
sign-off's, and are compared below with those of r16.

===============================  ============  ============
Figure                           r16           r21
===============================  ============  ============
Insertion delay of clk, at most  382.0 ps      295.2 ps
Insertion delay of clk, mean     352.9 ps      274.6 ps
Skew of clk at SS                48.2 ps       41.4 ps
Port spread                      12.1 ps       13.7 ps
Detailed route WNS, extracted    +3.3 ps       +45.3 ps
Setup ECO WNS                    +46.4 ps      +49.5 ps
Hold ECO WNS, cuts' resistance   +21.2 ps      -41.9 ps
Cells added by the hold ECO      2,166         2,905
SLVT share, final                7.01%         13.37%
===============================  ============  ============

The hold ECO stage, which extracts with the cuts' resistance, reads two ends
short of setup, both write data of ROB bank 0::

   u_rob_banks.g_bank[0].u_sram.u_macro/wd_in[34]   -41.93 (VIOLATED)
   u_rob_banks.g_bank[0].u_sram.u_macro/wd_in[61]   -12.97 (VIOLATED)

The setup ECO read +52.3 ps at ``wd_in[34]`` without the cuts' resistance.
The clocks of the path are 298.3 ps at launch and 260.2 ps at capture, so the
105 ps that its data arrival gains lie in its wires. Its last nets run along
the top edge of the macro row, in the congested strip above. The net
``net21730``, driven by an INVx1, crosses 50 um at y = 46.5 um as a staircase
of M2 and M3 with 84 cuts, 56 of them V2, and the AO332x2 ahead of it drives
84 um with 222 cuts. The setup ECO extracts without the cuts' resistance (listed as
``ocv_derate`` in ``signoff/pending``), so it did not see these two ends, and
the hold ECO does not repair setup.

Open items
----------

* The final database misses the detailed-route margin (-41.9 ps at
  ``wd_in[34]``), so r21 is not a final layout. The next step is a setup repair
  timed with the cuts' resistance, or keeping nets into the macros off M2 and
  M3 staircases in the congested strip.
* The overflow of attempt 3 is 29 tracks over that of r16, in the same strip.
* The sign-off command, the RC correlation, the scan shift and the hand-off
  views were not run on r21.
* The SLVT share rose from 7.01% to 13.37%, within the cap of 32%. The tree
  itself accounts for 149 cells, and the rest is the timing repair's choice.
