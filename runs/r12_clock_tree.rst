.. ---------------------------------------------------------------------------
.. r12_clock_tree.rst    clock tree of SLVT buffers and gates
.. ---------------------------------------------------------------------------

=======================================
Run r12: clock tree of SLVT cells
=======================================

The clk tree of run r10 reached 370.6 ps of insertion delay at SS, against the
300 ps of specification section 6.4. Its latest registers sit seven stages
from the port on the west edge: the root, three stages across to the middle of
the core, then either a clock gate and two buffers or three buffers, each
stage 40 to 55 ps in LVT. The tree was therefore built again from the placed
database of r10, in trials that changed one thing each and were judged at the
tree stage. The latencies below are those that the tree builder gives for clk.

=====  ===========================================  =============  =======  ========  ===========
Trial  Tree                                         Latency (ps)   Depth    Buffers   Tree WNS
=====  ===========================================  =============  =======  ========  ===========
r10    LVT x4, x8 and x12 buffers, x24 root         318.7--346.4   6--8     1,079     +53.4 ps
A      SLVT, the same sizes, SLVT gates             264.7--288.4   6--7     1,201     +50.9 ps
B      A, clusters of up to 40 sinks within 60 um   270.5--300.3   5--7     1,112     +58.3 ps
C      A without the x4 buffer                      276.2--301.7   5--6     875       +21.6 ps
D      A, with copies of the clock gates allowed    not built      --       --        --
E      A, skew limit 30 ps in place of 40           as A           as A     as A      as A
=====  ===========================================  =============  =======  ========  ===========

Trial B ran at 4 threads and the others at 8. Trial D was stopped after 25
minutes in the tree builder, where the others took about 4 minutes. Trial B gave a later tree with
1,030 leaf buffers in place of 1,105. Trial C gave fewer, larger leaves but a
later tree and lost 30 ps of setup at the tree stage. In trial E
the tree's own skew (23.7 ps) was already under the limit, so nothing changed.
Trial A was taken on the branch ``clock-slvt`` (commit ``30af8b9``), whose
``flow/settings_route.tcl`` names SLVT buffers, the SLVT root buffer, the SLVT
SRAM clock buffer and the SLVT clock gate. The branch is not merged, because
sign-off fails on its layout (run r13). Its latest
register still sits behind seven stages, now of 31 to 55 ps::

   clk (in)                        22.2    22.2
   clkbuf_0_clk       BUFx24_SL    31.7    53.9
   clkbuf_1_0__f_clk  BUFx12_SL    38.4    92.3
   clkbuf_leaf_0_clk  BUFx24_SL    40.4   132.7
   clkbuf_leaf_4_clk  BUFx12_SL    55.0   187.8
   u_gate_wb          ICGx5_SL     39.2   226.9   (ROB bank 5)
   two BUFx4_SL levels             95.3   322.3   (estimate after the tree)

Run r12 is trial A built from a clean checkout of commit ``30af8b9`` through the
whole flow. Its synthesized netlist, final DEF and GDS are the same files as
those of the trial. The figures are listed below against r10.

=================================  ============  ============
Figure                             r10           r12
=================================  ============  ============
Insertion delay of clk, at most    370.6 ps      303.5 ps
Insertion delay of clk, mean       342.1 ps      284.0 ps
Skew of clk at SS                  47.5 ps       39.7 ps
Port spread                        10.8 ps       11.0 ps
Hold cells at the tree stage       8,231         7,223
Tree stage WNS (margin 50 ps)      +53.4 ps      +50.9 ps
Global route WNS (margin 30 ps)    +30.3 ps      +29.8 ps
ECO: nets touched                  11,940        863
Router's setup WNS after the ECO   +46.4 ps      +45.1 ps
Routing took, of the 50 ps         7.0 ps        5.8 ps
SLVT share                         7.1%          10.75%
RC correlation, mean and worst     3.27%, 7.12%  1.93%, 6.22%
=================================  ============  ============

The insertion delay stays 3.5 ps over its budget, and global routing ended
0.2 ps under its margin. Its log shows why: the setup repair reached +45.3 ps
and was then taken back whole, because it cost hold slack at FF, where 1,093
ends already missed hold before it (the router's line is quoted in
``tools/README.rst``). Run r13 mends hold ahead of that repair.
