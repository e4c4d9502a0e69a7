.. ---------------------------------------------------------------------------
.. r26_held_pick_layout.rst    first layout of the held pick RTL
.. ---------------------------------------------------------------------------

==========================================
Run r26: first layout of the held pick RTL
==========================================

Run r24 had placed the frozen RTL with one change, the timeout compare of the
ACK coalescer written as a tree of 4-bit groups (commit ``09595a2``). Synthesis
had mapped the plain compare to a 32-bit ripple chain of OA332 cells, which set
the placement WNS at +63.7 ps in the margin check on r16's placed database
with the refitted RC. With the tree the path left the list of ends under
100 ps, and the placement WNS became +70.9 ps, set by the SRAM read to the
banks' write-back codeword.

Run r26 took the RTL of the held pick (commit ``56ad17c``, with the tree
compare of the ACK coalescer's timeout) through the whole flow, with the
refitted per-layer RC and the clock tree of run r16. The ECO stages were those
of commit ``73e5a38``: the setup ECO extracts with the cuts' resistance and aims
at 10 ps, the hold ECO mends every end under 14 ps. The run was started on
``56ad17c`` and the ECO and constraint commits were pulled into its checkout
while it ran, before the stages that read them, so its stamps do not match a
clean checkout and a rebuild of it would start again from the floorplan.

The stage figures below are those of the router, func at SS (setup) and FF
(hold), and those of ``flow/check_margins.tcl`` and ``flow/report_clocks.tcl``
run on the final database.

============================  ============  ============  ============
Stage                         Setup         Hold (FF)     Margin
============================  ============  ============  ============
Placement (check, fitted RC)  +86.2 ps      --            80 ps
Clock tree                    +62.1 ps      +10.0 ps      50 ps
Global route                  +33.9 ps      +9.8 ps       30 ps
Detailed route                +21.8 ps      +4.8 ps       0 ps
Setup ECO (cuts' resistance)  +22.3 ps      +10.0 ps      10 ps
Hold ECO                      +22.2 ps      +13.6 ps      14 ps (hold)
============================  ============  ============  ============

Global routing ended with 87 tracks of overflow on 86 edges, against 109 in
run r16. Routing took 39.9 ps of the 50 ps kept at the tree, and
``check_margins`` passed. The setup ECO touched 429 nets and the hold ECO added
3,536 cells, with 13 ends left under 14 ps.

The sign-off command's timing sessions of this layout (``signoff run --only
slack,electrical,clocks``, begun on commit ``7a9c45a``) read setup at SS as
+45.6 ps and hold at FF as +10.4 ps, in func and in shift. The router read the
same layout 23.4 ps lower in setup and 3.2 ps higher in hold. The verdicts of
that run are in the record of the closing candidate.

The tree of run r16 gave 358.8 ps of insertion delay at most and 333.2 ps on
average, with 46.7 ps of skew and 12.1 ps of port spread, so
``report_clocks`` failed on the 300 ps budget, as expected for that tree.
