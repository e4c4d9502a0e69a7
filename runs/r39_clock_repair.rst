.. ---------------------------------------------------------------------------
.. r39_clock_repair.rst    clk tree repair after routing, runs r39 to r42
.. ---------------------------------------------------------------------------

====================================================
Runs r39 to r42: the clk tree repaired after routing
====================================================

Release 1.0 (run r35) met the clk tree's limits at the tree stage and at
global routing (295.5 ps and 29.3 ps) but read 305.3 ps of insertion delay and
52.2 ps of skew at SS on the extraction of the final layout, against the 300 ps
and 50 ps of specification section 6.4. Runs r39 to r42 are the sixth attempt
on the tree, after runs r12, r21, r34, r37 and r38. Each candidate was built
in a folder of its own from the placed database of r35, which the flow rebuilt
with the same stage figures (+68.2, +46.7, +27.6, +29.3 and +29.2 ps, hold
+12.3 ps at the end). Figures are those of ``flow/report_clocks.tcl`` on each
stage's extraction, mid-way between early and late arrival, as the clock check
reads them.

1 Causes
--------

Three causes were read from the paths and the routed nets.

* Routing lays some clock nets far longer than the tree's estimates. On the
  layout of run r39 the latest registers, the payload of ROB bank 2 entry 2,
  came 30.5 ps after the mean. Their gate took 66.0 ps for its stage, against
  about 37 ps elsewhere, behind a leaf net of 176 um with 43 V6, 18 V5 and 28
  V4 cuts (M4, M6 and M7 in a staircase) that reaches the gate 82 um from its
  driver. Every cell above these registers was already SLVT, so the swap of
  the tree stage had nothing left to take.
* The tree stage swaps late branches on estimates. After routing, other
  branches are late by 20 to 30 ps and still have LVT cells above them.
* The SRAMs of ROB banks 6 and 7 stand at the east end of the macro row, where
  every tree net in reach is early, and the tree stage left them 17.6 and 16.0
  ps before their aim. On the final layout the SRAM of bank 7 is the earliest
  sink (253.1 ps at SS), 4.4 ps before the earliest register.

2 Attempts
----------

Runs r39 to r41 ran from working copies that were not committed, and their
changes are described here. The attempts are listed below in the order in
which they ran.

====  ===================================================================
Run   Change
====  ===================================================================
r39   The tree stage gives an SRAM more than 10 ps early the weaker buffer
      (BUFx10 to BUFx2) that brings it nearest its aim, and a new stage
      ``15_eco_clock`` runs the late-branch swap again on the extraction of
      the setup ECO, ahead of the hold ECO. The detailed router was also
      given the 1,600 clock nets to route first (``-first_nets``), which left
      every route exactly as it was, so that option was taken out again.
r40   As r39, and the 142 clk nets above the leaves get a non-default rule
      of twice the width and spacing on M4 to M7 (``create_ndr``,
      ``assign_ndr``, the tree built with ``-apply_ndr none``).
r41   As r39, and the clock ECO tries each gate whose registers are more than
      15 ps past the mean on up to three other tree nets, each move routed
      again and extracted in a trial that is undone unless the branch comes
      nearer the mean without a later latest sink or a wider spread.
r42   The tree stage of r35 (no SRAM buffer change, no rule), with the clock
      ECO of r41 ahead of the hold ECO.
====  ===================================================================

3 Results
---------

The figures of each run are listed below, with r35 for reference. Setup is in
mode func at SS and hold at FF, both the router's own.

=================================  ========  ========  ========  ========  ========
Figure                             r35       r39       r40       r41       r42
=================================  ========  ========  ========  ========  ========
Tree stage WNS (margin 50 ps)      +68.2     +75.0     +66.9     +75.0     +68.2
Global route WNS (margin 30 ps)    +46.7     +43.5     +19.0     +43.5     +46.7
Global route overflow, tracks      254       309       8         309       254
Hold cells on the global routes    700       587       3,400     587       700
Detailed route WNS                 +27.6     +22.4     +10.4     +22.4     +27.6
Cells taken to SLVT after routing  --        68        128       68        120
Gates moved after routing          --        --        --        1         0
Final setup WNS                    +29.2     +25.4     +20.8     (1)       +28.9
Final hold WNS                     +12.3     +11.9     +13.5     (1)       +13.6
Hold ends under 14 ps at the end   53        96        45        (1)       4
Insertion delay at SS, at most     305.3     306.4     304.2     (1)       291.8
Insertion delay at SS, mean        275.4     275.9     279.0     (1)       273.9
Skew at SS                         52.2      46.4      45.0      (1)       38.7
Port spread at SS                  13.8      9.2       11.5      (1)       11.5
Skew at FF                         42.4      55.0      47.1      (1)       39.5
=================================  ========  ========  ========  ========  ========

(1) Run r41 was judged at its clock ECO and not taken further (below).

The SRAM buffers of r39 put both SRAMs within 2.3 ps of their aim at the tree
stage, but the two smaller cells changed the placement that followed, so that
global routing overflowed by 309 tracks against 254 and detailed routing lost
5.2 ps of setup. A different gated branch (bank 2 entry 2) then came late, with
every cell above it in SLVT, and the tree missed 300 ps at SS and 50 ps at FF.

The wide rule of r40 cost setup at global routing (+19.0 ps against the 30 ps
margin) and five times the hold cells there, since the wide nets changed the
arrivals that the tree had balanced. It was judged at global routing and
failed there. The run went on to the end only because it was already in
detailed routing when it was stopped; its tree still missed 300 ps.

In r41 the clock ECO moved the gate of bank 2 entry 3 from +24.5 to +1.8 ps
of the mean, and the latest late arrival from 330.9 to 323.5 ps. The three
nets tried for the gate of bank 2 entry 2 all brought it 26 to 33 ps early,
so each trial was undone. Its clock ECO log reads::

   eco_clock: mean 298.6 ps, earliest 280.6 ps, latest 330.9 ps, 2 gates more than 15 ps late
   eco_clock: u_rob_banks.g_bank\[2\].g_entry\[3\].u_gate_entry.u_cell on clknet_leaf_1_clk, +1.8 ps from the mean, was +24.5, latest 323.5 ps, spread 42.6 ps, kept
   eco_clock: u_rob_banks.g_bank\[2\].g_entry\[2\].u_gate_entry.u_cell on clknet_4_1__f_clk, -32.6 ps from the mean, was +23.3, latest 323.5 ps, spread 67.2 ps, undone

Run r42 keeps the layout of r35 up to the setup ECO, with the same figures at
every stage, so placement, tree and global routing keep their margins and the
overflow of 254 tracks. The clock ECO took 120 cells to SLVT in four rounds
and found no gate more than 15 ps late::

   eco_clock: round 1, 27682 sinks, mean 298.1 ps, latest 329.2 ps, 78 cells to SLVT
   eco_clock: round 3, 27682 sinks, mean 296.7 ps, latest 314.7 ps, 8 cells to SLVT
   eco_clock: mean 296.5 ps, earliest 271.8 ps, latest 314.7 ps, 0 gates more than 15 ps late
   15_eco_clock: func_fast  setup WNS    323.1 ps TNS        0.0 ps, hold WNS      6.8 ps TNS        0.0 ps
   eco_hold: 2822 ends under 14 ps of hold
   16_eco_hold: func_fast  setup WNS    326.7 ps TNS        0.0 ps, hold WNS     13.6 ps TNS        0.0 ps
   report_clocks: clk    func_slow   27682     273.9     253.1     291.8    38.7        11.5
   report_clocks: clk    func_fast   27682     182.5     163.7     203.2    39.5        11.9
   report_clocks: PASS

The swap took hold at FF from +9.4 to +6.8 ps, as in r38, and the hold ECO after it mended those ends with the rest, to +13.6 ps with 4 ends
under its 14 ps aim (53 in r35). The SRAM of bank 7 stays on its BUFx12f
buffer. It is the earliest sink at SS, but with the late branches repaired the
skew is 38.7 ps, so a change of its buffer, which redraws the placement after
the tree as r39 showed, is not worth its cost.

The sign-off command's slack and electrical checks passed on the final layout
of r42, with +55.2 ps of setup at SS and +11.7 ps of hold at FF (+57.4 and
+11.6 ps on r35)::

   signoff run signoff/rdma_retire.toml --only slack,electrical -j 4

   PASS  electrical   13 of 13 items passed, 787 s
   PASS  slack        36 of 36 items passed, 790 s
   figures: period_ns=1.1428 setup_slack_ns=0.055164 hold_slack_ns=0.011722

The project's checks of ``make signoff-inputs`` passed on the same layout::

   check_floorplan: utilization 58.0% (start 53%, window 51% to 62%)
   check_cells: PASS, SLVT share 6.29% within 32.00%
   check_margins: routing took 39.3 ps of the 50.0 ps kept at the tree
   rc_correlation: 1000 paths, mean error 1.83% (bias -1.67%), worst 9.68%
   SCAN PASS
   check_views: slow ... 2260 port slacks compared, largest difference 0.51 ps
   check_views: fast ... 2260 port slacks compared, largest difference 0.29 ps

4 The probe of run r38 and the stage's own report
-------------------------------------------------

The probe of r37 and r38 (``flow/clock_eco_probe.tcl``) stayed on the branch
``clock_eco`` and was never part of the main line. The stage
``15_eco_clock`` replaces it. The stage reads the routed database, then the
extraction with the cuts' resistance, then the constraints, as the ECO stages
do, and its opening report equals the closing report of the setup ECO in every
scene (+29.3 ps of setup and +9.4 ps of hold in r42). The cause of the probe's
hold column was not traced, since its script is not in the repository.

The clock ECO's own closing report reads +26.2 ps of setup and +6.8 ps of
hold in its log, while the hold ECO's opening read of
the saved database gives +28.9 and +7.1 ps. A session of its own on the saved
database, extracted and read as the ECO stages read it, gave +28.9 and +7.1
ps, and taking 50 clock buffers to LVT and back in it changed neither figure,
so the swap itself is not the cause. The likely cause is the port budgets.
The constraints set each port's delay against the register nearest the mean
clock arrival when they are read, and the sign-off command's procedures note
that an input delay with a reference pin cannot be replaced within a session,
so the stage's second read after its swaps keeps part of the choice made
before them. This was not proven. The swap and the gate moves go by clock
arrivals alone, which no port budget touches, and every figure after the stage
comes from a session of its own. The same mechanism would explain the probe's
hold column, since the probe read the constraints before the extraction, but
without its script that could not be confirmed.

5 Open items
------------

* The weaker SRAM buffers of r39 and the wide rule of r40 are not in the flow.
* The gate moves of the clock ECO ran on one layout (r41), where one of two
  gates found a better net. On the layout of r42 no gate needed one.
* The clock ECO's closing report reads 2.7 ps of setup and 0.3 ps of hold
  below the next stage's read of its database, for the likely cause above.
* The other checks of the sign-off command on this layout stand in the
  record of the closing run of release 1.1.
