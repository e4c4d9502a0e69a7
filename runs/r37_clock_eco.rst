.. ---------------------------------------------------------------------------
.. r37_clock_eco.rst    clk tree after routing, attempts 4 and 5
.. ---------------------------------------------------------------------------

=============================================
Runs r37 and r38: the clk tree after routing
=============================================

On the final layout of runs r34 and r35 the clk tree reads 305.3 ps of
insertion delay at most and 52.2 ps of skew at SS, over the 300 ps and 50 ps of
specification section 6.4, though it met both at the tree stage and at global
routing. The latest register sat behind the entry gate of ROB bank 3 entry 2,
whose output routing laid as an M6 and M7 staircase with 121 V6 cuts (run
r34). Runs r37 and r38 made two more attempts, after runs r12, r21 and r34,
on the branches ``tree3`` (commit ``ca115e3``) and ``clock_eco`` (commit
``7d0ea56``). Neither is on the main line, since either changes the layout
that run r35 judged.

Attempt 4: gate outputs on M4 and M5
------------------------------------

Global routing keeps the 661 nets driven by clock gates on M4 and M5, the
layer whose RC the tree's estimates use, where they could take any of M4 to
M7 before. The layout was built again from the tree stage of r35. The router's
figures and those of ``flow/report_clocks.tcl`` on the final extraction are
listed below.

==================================  ============  ============
Figure                              r35           Attempt 4
==================================  ============  ============
Global route WNS (margin 30 ps)     +46.7 ps      +34.8 ps
Overflow, tracks                    254           267
Detailed route WNS                  +27.6 ps      +25.0 ps
Final setup WNS at SS               +29.2 ps      +25.1 ps
Final hold WNS at FF                +12.3 ps      +13.8 ps
Insertion delay, at most            305.3 ps      302.4 ps
Skew                                52.2 ps       50.0 ps
Port spread                         13.8 ps       13.7 ps
==================================  ============  ============

The staircase went, and skew came to its limit, but insertion delay still
misses 300 ps by 2.4 ps. The latest registers are now the payload of ROB
bank 1 entry 3, twelve of them between 300.5 and 302.4 ps, and the earliest
sink is still the SRAM of bank 7 at 252.4 ps. Setup lost 4.1 ps and overflow
rose by 13 tracks.

Attempt 5: late branches to SLVT after routing
----------------------------------------------

An LVT cell and its SLVT twin share their layout but for the threshold
layers, so a swap on the routed database needs no new routing. The probe
``flow/clock_eco_probe.tcl`` reads a routed stage with its SPEF and, in up to
four rounds, takes to SLVT the nearest LVT cell above each register whose late
arrival is more than 296 ps, leaving a cell alone when a register behind it
comes before the mean. It writes nothing. On the final database of r35 (the
released layout) and of attempt 4 it gave the figures below, read with the
same SPEF before and after. Its hold figures differ from the stage reports'
(9.4 against 12.3 ps at FF on r35, 7.7 against 13.8 ps on attempt 4), and the
cause was not traced, so only the change within the probe counts.

==================================  ===========  ===========  ===========  ===========
Figure                              r35          r35, swap    Attempt 4    Attempt 4,
                                                                           swap
==================================  ===========  ===========  ===========  ===========
Cells taken to SLVT                 --           485          --           527
Insertion delay, at most            305.3 ps     292.0 ps     302.4 ps     293.6 ps
Insertion delay, mean               275.4 ps     271.2 ps     276.0 ps     271.7 ps
Skew                                52.2 ps      38.8 ps      50.0 ps      41.1 ps
Port spread                         13.8 ps      10.4 ps      13.7 ps      10.6 ps
Setup WNS at SS (probe)             +29.2 ps     +29.0 ps     +25.1 ps     +33.1 ps
Hold WNS at FF (probe)              +9.4 ps      +9.2 ps      +7.7 ps      +10.4 ps
==================================  ===========  ===========  ===========  ===========

On the released layout the swap meets all three limits of the tree for 0.2 ps
of setup. The probe reads the port budgets before the SPEF, so its hold
column is not that of the stages, and run r38 showed that the swap costs 3.1
ps of hold at FF.

Run r38: the swap as a stage
----------------------------

On the branch ``clock_eco`` the swap is the stage ``16_eco_clock`` after the
hold ECO (``flow/eco_clock.tcl``), which reads the extraction with the cuts'
resistance and the port budgets on it, as the ECO stages do, and the final
layout is taken from it. The tree stage shares its clock-path procedures
with it (``flow/clock_paths.tcl``), and gave the same figures as r35 at every
stage up to the hold ECO. The stage took 485 cells to SLVT in four rounds::

   eco_clock: round 1, mean 298.1 ps, latest 329.3 ps, 310 cells to SLVT
   eco_clock: round 4, mean 293.5 ps, latest 314.9 ps, 4 cells to SLVT
   16_eco_clock: func_slow  setup WNS     29.0 ps ..., hold WNS     24.0 ps
   16_eco_clock: func_fast  setup WNS    326.4 ps ..., hold WNS      9.2 ps
   report_clocks: clk    func_slow   27682     271.2     253.2     292.0    38.8        10.4
   check_margins: routing took 39.2 ps of the 50.0 ps kept at the tree
   check_cells: PASS, SLVT share 6.53% within 32.00%

The tree now meets 300 ps, 50 ps and 30 ps, but hold at FF fell from +12.3 to
+9.2 ps, under the 10 ps kept for the parent. The worst ends are scan inputs
(``payload_q[9]/SI`` of ROB bank 2 entry 1 first). A swap only brings a clock
earlier, so these ends lost hold because the registers that launch into them
moved earlier than they did. The sign-off command's slack and electrical
checks passed on this layout, with +55.4 ps of setup at SS and +8.3 ps of
hold at FF (+57.4 and +11.6 ps on r35)::

   signoff run signoff/rdma_retire.toml --only slack,electrical -j 4

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   figures: period_ns=1.1428 setup_slack_ns=0.055417 hold_slack_ns=0.008344

Open items
----------

* The stage of r38 costs 3.1 ps of hold on scan inputs. Running it ahead of
  the hold ECO, which then mends those ends, is the next step. Every check
  of sign-off must then run again on that layout.
* The probe's figures were not read in single-corner sessions, its hold
  figures differ from the stages' for a cause not traced, and the swapped
  layout was not extracted again, since its wires are those of the routed
  stage.
* Attempt 4 is not taken further: it costs setup and overflow and still
  misses insertion delay alone.
