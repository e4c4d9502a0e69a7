.. ---------------------------------------------------------------------------
.. r34_clock_tree.rst    clk tree fitted to the placement of r32
.. ---------------------------------------------------------------------------

==============================================
Run r34: clk tree on the placement of run r32
==============================================

The clk tree of run r21 was tuned on the placement of run r16. On the
placement of run r32 (the reviewed held-pick RTL) the final database of r32
read 308.7 ps of insertion delay at most, 277.3 ps on average, 54.9 ps of skew
and 17.0 ps of port spread at SS, against the 300 ps and 50 ps limits of
specification section 6.4. Run r34 rebuilt the tree and the global route from
the placed database of r32 (commit ``73c7e4b``) on the branch ``tree2``, in
two attempts, each judged with ``flow/report_clocks.tcl`` at the tree stage and
at global routing. The first was also taken through both ECO stages.

Cause
-----

At the tree stage of r32 the latest register came at 305.5 ps, 21.7 ps after
the mean of 283.8 ps, and the earliest at 266.0 ps. All 209 registers after 300 ps
are registers of the ROB entries, behind their entry gates (73 registers
each). The latest path of r32 runs as follows::

   clkbuf_leaf_13_clk                BUFx12f SL  176.8 -> 200.6
   g_bank[1].g_entry[0].u_gate_entry ICGx8DC L   203.8 -> 226.9   at (132.4, 96.0) um
   clkbuf_0__028752_                 BUFx24  L   231.0 -> 262.0   47 um from the gate
   clkbuf_leaf_1__028752_            BUFx12f L   267.2 -> 295.9   4 leaves over 102 um
   payload_q[37]                     SDFHx1      305.5            at (143.5, 54.9) um

The gate stands near its enable logic, 40 um above its registers, which spread
over 100 um along the macro row, so its branch takes 102 ps from the gate's
clock pin. The gate moves of r21 measure a gate by the first 16 registers of
its branch and try it only when that mean is more than 15 ps off. The entry
gates of banks 0, 1 and 2 read +13.8 to +17.0 ps, so most were never tried,
and the three over 15 ps still read so after the moves. Their latest registers lie 6 to 8 ps
past their branch mean. With the mean of r32 at 283.8 ps, 14 ps above that of
r21, the 300 ps limit leaves 16 ps above the mean, so these branches set the
insertion delay.

The earliest sinks are the SRAMs of ROB banks 6 and 7, 17.6 and 16.0 ps
before their aim at the tree stage. Each hangs on a leaf net that spans 140 to
160 um, and the moves found no later net near them. On the extraction of the
final database the SRAM of bank 7 came at 253.8 ps, 23.5 ps before the mean,
and with the late entry gates this gave the skew of 54.9 ps.

Attempts
--------

Attempt 1 (commit ``8d6c7cb``) takes late branches to SLVT after the gate
moves. Each round finds every register whose late arrival is more than 10 ps
past the mean of all registers, and swaps the nearest LVT cell above it (leaf
buffer, inner buffer or gate) for its SLVT twin. A cell is left alone when a
register behind it already comes before the mean. Three rounds took 166 cells
(120 leaves, then 34 and 12 cells further up), so a branch moves from its
leaves towards its gate. The latest register came to 295.5 ps and the skew to
29.3 ps. The log of the tree stage reads::

   cts: late round 1, mean 307.0 ps, latest 329.2 ps, 120 cells to SLVT
   cts: late round 2, mean 306.6 ps, latest 324.6 ps, 34 cells to SLVT
   cts: late round 3, mean 306.3 ps, latest 319.4 ps, 12 cells to SLVT

Attempt 2 added, ahead of those rounds, a slower buffer for each SRAM more
than 10 ps early (BUFx12, BUFx10 or BUFx8 in place of the BUFx12f). The SRAMs
of banks 6 and 7 took BUFx8 and came within 2.5 ps of their aim, but their
inputs then lacked hold. The hold mending of global routing put delay cells on
the address of bank 6 and left that address at +19.8 ps of setup, under the
30 ps margin. The attempt was taken back.

Results
-------

The figures of r32 and of both attempts are listed below. Insertion delay, skew
and port spread are those of ``flow/report_clocks.tcl`` in func at SS. Both
stages read the placement estimates, and the figures of global routing equal
those of the tree stage to 0.1 ps in every column. WNS is the router's, in
func at SS. Overflow is that of the repaired global route, and the SLVT share
is that of the global-route database.

=================================  ============  ============  ============
Figure                             r32           Attempt 1     Attempt 2
=================================  ============  ============  ============
Insertion delay, at most           305.5 ps      295.5 ps      295.5 ps
Insertion delay, mean              283.8 ps      283.0 ps      283.0 ps
Earliest register or SRAM          266.0 ps      266.2 ps      267.6 ps
Skew                               39.4 ps       29.3 ps       27.8 ps
Port spread                        9.8 ps        9.1 ps        9.0 ps
Tree WNS (margin 50 ps)            +80.3 ps      +68.2 ps      +73.4 ps
Global route WNS (margin 30 ps)    +32.0 ps      +46.7 ps      +19.8 ps
Hold delay cells at global route   733           700           620
Overflow, tracks on edges          241 on 237    254 on 250    253 on 248
SLVT share at global route         4.48%         6.34%         4.62%
=================================  ============  ============  ============

Attempt 1 meets the insertion, skew and spread limits and both margins at
both stages. It was run twice at 8 threads with the same figures. Its SLVT share rose by 1.86
points, of which the 166 cells of the late rounds make 0.11. The rest is the
timing repair's choice, since attempt 2, with 167 such cells, ended at 4.62%.

Routed layout
-------------

Attempt 1 was taken through detailed routing, fill, the setup ECO and the hold
ECO. Detailed routing ended with no violation at +27.6 ps (r32: +17.7 ps), and
the hold ECO stage at +29.2 ps of setup and +12.3 ps of hold at FF (r32:
+19.9 and +10.5 ps). On the extraction of that stage, however, the clock
misses both limits again::

   report_clocks: clk    func_slow   27682     275.4     253.1     305.3    52.2        13.8
   report_clocks: clk    func_fast   27682     183.0     163.6     205.9    42.4        14.0

The figures of the final databases of r32 and attempt 1 are listed below.

=================================  ============  ============
Figure                             r32           Attempt 1
=================================  ============  ============
Insertion delay, at most           308.7 ps      305.3 ps
Insertion delay, mean              277.3 ps      275.4 ps
Earliest register or SRAM          253.8 ps      253.1 ps
Skew                               54.9 ps       52.2 ps
Port spread                        17.0 ps       13.8 ps
=================================  ============  ============

The latest register is now behind the entry gate of ROB bank 3 entry 2,
whose branch stood below 292 ps at the tree stage and so was not touched by
the late rounds. On the extraction its gate output (3 loads over 89 um) takes
27.6 ps of wire, and its leaf buffer 40.3 ps::

   g_bank[3].g_entry[2].u_gate_entry ICGx8DC L   203.9 -> 230.9
   clkbuf_leaf_2__028742_            BUFx12f L   258.5 -> 298.8   22 loads
   payload_q[46]                     SDFHx1      305.3

The router laid that net mostly on M6 and M7 as a staircase, with 185
segments on M6, 61 on M7 and 121 V6 cuts, which the placement estimates do not
foresee. The earliest sink is still the SRAM of bank 7, at 253.1 ps.

Open items
----------

* The final database of attempt 1 misses the insertion limit by 5.3 ps and
  the skew limit by 2.2 ps. The tree stage and global routing read these
  branches from placement estimates, which missed the M6 and M7 staircase of
  the gate output above by some 20 ps. The next steps are to keep the gated
  nets of the ROB entries off such staircases (one fixed layer pair for each,
  as the trunk has), and to hang the SRAM of bank 7 on a later net without the
  hold cost that attempt 2 showed. Other late branches of the extraction were
  not traced.
* The overflow of attempt 1 is 13 tracks over that of r32, so the limit of
  no more overflow than r32 is not met. The first routes overflowed by 26,357
  tracks against 25,716, after a setup repair at the tree stage that inserted
  1,956 buffers against 1,440. In the congestion report the strip above the
  macro row fell from 65 to 55 tracks and the logic west of x = 100 um rose
  from 134 to 153. Runs of one placement have differed by some 20 tracks
  (run r21), and the cause of this difference was not traced further.
* Why the mean of r32 lies 14 ps above that of r21 was not examined.
* No third attempt was made, and attempt 2 was not routed further.
* Sign-off, the RC correlation and the margin check were not run on r34.
