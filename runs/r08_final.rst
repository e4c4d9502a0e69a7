.. ---------------------------------------------------------------------------
.. r08_final.rst    routed block with fitted RC, full sign-off
.. ---------------------------------------------------------------------------

===============================================
Run r08: routed block with fitted RC, sign-off
===============================================

Run r08 repeats run r07 with the per-layer R and C fitted to OpenRCX on the
routed block of r07 (``flow/layer_rc.tcl``, commit ``951b934``), which the
stages from the clock tree on read. The RTL is the frozen ``d322ab1`` and the
flow is that of commit ``7a0b411``. The stages were run twice from synthesis,
the second time after a change to the synthesis stamp only, and every stage
gave the same figures both times.

Layout
------

With the fitted values the clock tree stage and global routing met their
margins, which they had missed in r07. Global routing overflowed on 109 gcell
edges, the tightest gcell at 108% above the atomic-buffer pair, and detailed
routing reached 0 violations in ten iterations::

   24179. 9396. 5999. 4078. 2512. 413. 0. 1. 0. 0.

The figures of the router's timer are listed below, setup at SS and hold at
FF, in mode func (mode shift had over 900 ps of setup everywhere).

==================  ==========  ==========  ==========  ===========
Stage               Setup WNS   Setup TNS   Hold WNS    Margin
==================  ==========  ==========  ==========  ===========
Placement           +53.9 ps    0           --          80 ps
Clock tree          +53.4 ps    0           +9.9 ps     50 ps
Global route        +30.3 ps    0           +9.9 ps     30 ps
Detailed route      +3.3 ps     0           +4.0 ps     0
ECO                 +0.5 ps     0           +10.0 ps    0
==================  ==========  ==========  ==========  ===========

The tree has 1,079 buffers on clk and 11 on tsclk. Hold repair added 885 cells
at global route and 206 in the ECO stage, which rerouted 411 nets. Fill added
194,225 fill and decap cells with no router violation.

Project checks
--------------

================  =================================================  ========
Check             Result                                             State
================  =================================================  ========
Scan shift        16 chains, 1,842 to 1,843 flops on clk and 53 on   pass
                  tsclk, no mismatch and no unknown bit
Four-state run    no unknown control output after either reset       pass
Utilization       56.8% without fill and decap, 53.0% at the start   pass
SLVT share        5.52%                                              pass
Pins and chains   sides, order, layers and pitch; 16 chains          pass
Skew              clk 45.1 ps at SS, tsclk 6.1 ps                    pass
Insertion delay   clk 341.8 ps mean, 368.1 ps at most, over 300 ps   fail
Port spread       10.7 ps                                            pass
Stage margins     placement 65.1 of 80 ps (timed again with the      fail
                  fitted values); routing took 52.9 ps of the 50 ps
                  kept at the tree
RC correlation    mean 1.98%, worst 5.74%                            pass
================  =================================================  ========

The insertion delay of clk is set by the size of the tree: 27,653 registers
behind 661 clock gates on a core of 335 x 168 um, fed from the west edge. The
stage margins of the specification assume OCV on at most 300 ps. The skew, the
port spread and every slack still meet their limits, so the tree is kept and the
budget is listed as open. The extracted WNS of +0.5 ps lies 52.9 ps below the
tree's +53.4 ps, 2.9 ps more than the 50 ps kept for routing; the 30 ps margin
of global routing was met, and detailed routing and extraction took the rest.

Hand-off views
--------------

``make handoff`` wrote the netlist, the two SDC files, the abstract LEF, the
SPEF and a timing model for each corner, each corner in a session of its own,
and the GDS. The sessions read worst slacks of +0.51 ps (setup) and +10.01 ps
(hold) at the slow corner, and +364.27 ps and +1.14 ps at the fast one. The
hold slack of the fast view is 9 ps below that of the flow's session with both
corners. The views are written from the SDC without its driving cells and with
one corner loaded; which of the two gives the difference was not traced.

Sign-off
--------

The full run (``signoff run signoff/rdma_retire.toml -j 4 --record``) on the
final layout of r08 ended in ``SIGNOFF FAIL``, with 26 checks passed and slack
and gatesim failed. The checks are listed below in the order in which they
ended, routing and DRC further down. The run wrote its figures to
``runs/signoff.csv`` (``--record``)::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 66 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 118 s
   PASS  design       14 of 14 items passed, 177 s
   PASS  crossings    6 of 6 items passed, 467 s
   PASS  equiv        6 of 6 items passed, 982 s
   PASS  placement    4 of 4 items passed, 986 s
   PASS  lvs          7 of 7 items passed, 1850 s
   PASS  grid         7 of 7 items passed, 2579 s
   PASS  bench        16 of 16 items passed, 2587 s
   PASS  electrical   13 of 13 items passed, 3426 s
   PASS  parasitics   3 of 3 items passed, 3437 s
   PASS  corners      11 of 11 items passed, 3445 s
   FAIL  slack        35 of 36 items passed, 3447 s
   PASS  rtl          7 of 7 items passed, 3874 s
   PASS  macros       11 of 11 items passed, 4098 s
   PASS  power        4 of 4 items passed, 4299 s
   PASS  coverage     3 of 3 items passed, 4319 s
   PASS  ir           2 of 2 items passed, 4912 s
   FAIL  gatesim      0 of 24 items passed, 5277 s
   PASS  exceptions   3 of 3 items passed, 6207 s
   PASS  constrained  19 of 19 items passed, 6209 s
   PASS  clocks       16 of 16 items passed, 6209 s
   PASS  sdc          23 of 23 items passed, 6209 s
   PASS  mutants      2 of 2 items passed, 9838 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared

The mutants were 26 of 30 caught over all modules (86.7%) and 18 of 20 in
control logic (90%).

The failing setup item reads::

   fail setup/func/SS: -0.008321 ns (at least 0), u_ordering_engine.p1_forward_q[1]$_DFF_P_/QN
        to u_ordering_engine.p1_forward_codeword_q[103]$_DFF_P_/D; 4 of 57023 endpoints miss,
        by 0.01956 ns in all

The routing check reruns the router's checker on the final DEF in tiles. Its
first tiling (17 um) marked 300 places on M1 to M7, 111 of them on M3: 153
end-of-line keep-outs, 48 minimum widths, 46 corner spacings, 28 metal
spacings and 25 end-of-line spacings, where the router's own check had
reported none. After its second tiling (21 um) the check passed::

   PASS  drc          3 of 3 items passed, 9077 s
   PASS  routing      6 of 6 items passed, 9320 s

The DRC deck ran on 123 of the die's 612 windows, drawn by the run's seed.

The static drop at the workload's power (99.7 mW) is 0.17% on VDD and 0.18% on
VSS.

The setup miss is the subject of runs r09 and r10. The gate-level simulations
failed from every random start and from all ones, with two errors at cycle 0
of every run::

   ERROR cycle 0: DMA command 0000...cb4 for no FLUSH or ATOMIC WRITE in flight
   ERROR cycle 0: configuration response with no packet outstanding: 5ba8...

Before the first edge the netlist's registers hold their start state, and
rst_n has not yet been sampled, so ``dma_valid`` and ``ack_valid`` are random
on that edge. The interface specification defines the handshake outputs only
from the edge after rst_n is first sampled low, and the testbench took the
transfers of that first edge into its model. The testbench now takes no
transfer before the block has registered rst_n low for the first time (commit
``e47a1c3``); a reset in mid-traffic is checked as before. ``signoff run --only
gatesim`` then passed all 24 items on the synthesized netlist and the final
netlist of r09, from three random starts and from all ones, and again on those
of r10 (24 of 24 items).
