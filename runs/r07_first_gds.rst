.. ---------------------------------------------------------------------------
.. r07_first_gds.rst    first routed GDS and first full sign-off
.. ---------------------------------------------------------------------------

===========================================
Run r07: first routed GDS and full sign-off
===========================================

Run r07 took the frozen RTL (``d322ab1``) through the whole flow of commit
``8059253`` on the frozen outline: synthesis, routability-driven placement, the
clock tree, global and detailed routing, fill, the ECO stage and the GDS merge.
The sign-off command then ran in full on it, and the project's own checks ran
on the final database.

Layout
------

The routability-driven placement removed the hot spot of run r06. Global
routing overflowed on 137 gcell edges instead of 482, the tightest gcell moved
to the top of the atomic-buffer pair at 109%, and detailed routing reached 0
violations in eleven iterations::

   26335. 10685. 6855. 5203. 2981. 480. 1. 16. 0. 0. 0.

The hold mending at global route first put an HB3xp67 on an address pin of ROB
bank 1 behind an AO222x2. The cell gave about 23 ps at the fast corner and
143 ps at the slow one, and five address pins went from +3 ps to -50 ps::

   u_rob_banks.g_bank[1].u_sram.u_macro/addr_in[7] (fakeram_256x64) 1480.48 1530.37  -49.89 (VIOLATED)

A delay cell now needs six times its lack in setup slack, and a plain buffer
three times (commit ``8059253``). Global route then ended at -22.2 ps on one
pin, detailed routing at -1.0 ps, and the ECO stage at +1.4 ps with 256 more
hold cells and 514 nets rerouted.

The figures of the router's timer are listed below, setup at SS and hold at
FF, in mode func (mode shift had over 900 ps of setup everywhere).

==================  ==========  ==========  ==========
Stage               Setup WNS   Setup TNS   Hold WNS
==================  ==========  ==========  ==========
Placement           +53.9 ps    0           --
Clock tree          +16.2 ps    0           +10.0 ps
Global route        -22.2 ps    -22.2 ps    +4.3 ps
Detailed route      -1.0 ps     -1.0 ps     +2.4 ps
ECO                 +1.4 ps     0           +10.0 ps
==================  ==========  ==========  ==========

Project checks
--------------

================  =================================================  ========
Check             Result                                             State
================  =================================================  ========
Scan shift        16 chains, 1,842 to 1,843 flops on clk and 53 on   pass
                  tsclk, no mismatch and no unknown bit
Scan shift, bad   a swapped link on chain 0 and a tied input on      fail, as
netlists          chain 15                                           wanted
Utilization       57.2% without fill and decap (the check first      pass
                  counted them and read 98.4%; fixed)
SLVT share        16.97%                                             pass
Skew              clk 48.5 ps at SS, tsclk 5.4 ps                    pass
Insertion delay   clk 364.8 ps mean, 388.9 ps at most, over 300 ps   fail
Port spread       12.0 ps                                            pass
Stage margins     placement 53.9 of 80, tree 16.2 of 50, global      fail
                  route -22.2 of 30; routing took 14.8 ps
RC correlation    mean 5.72%, worst 10.07% with the platform's       fail
                  values; 1.66% and 5.69% after the fit
================  =================================================  ========

The correlation missed both bars by little, with a bias of +5.72%: the
estimates were slower than extraction. ``make rc-fit`` fitted the per-layer R
and C of M2 to M7 and the cuts to OpenRCX, and the same 1,000 paths then met
both bars. The fitted values are committed (``951b934``) and were used by run
r08.

Sign-off
--------

The full run (``signoff run signoff/rdma_retire.toml -j 4``) was stopped after
an hour, once the fitted RC had been committed, so that run r08 could be signed
off in its place. The run folder had no copy of the locked limits beside it, so
lock was not compared there (``make test`` compares it). By then the checks
below had ended::

   PASS  size         2 of 2 items passed, 59 s
   FAIL  structure    4 of 6 items passed, 103 s
   PASS  design       14 of 14 items passed, 159 s
   PASS  crossings    6 of 6 items passed, 506 s
   PASS  equiv        6 of 6 items passed, 556 s
   PASS  placement    4 of 4 items passed, 1032 s
   PASS  lvs          7 of 7 items passed, 1303 s
   PASS  bench        16 of 16 items passed, 1316 s
   PASS  grid         7 of 7 items passed, 1488 s
   PASS  macros       11 of 11 items passed, 2231 s
   PASS  coverage     3 of 3 items passed, 2265 s
   PASS  electrical   13 of 13 items passed, 2745 s
   PASS  parasitics   3 of 3 items passed, 2759 s
   PASS  slack        36 of 36 items passed, 2770 s
   PASS  corners      11 of 11 items passed, 2772 s
   PASS  power        4 of 4 items passed, 2960 s
   PASS  rtl          7 of 7 items passed, 3479 s
   PASS  ir           2 of 2 items passed, 3521 s

Routing, DRC, the gate-level simulations, the mutants and the clock, SDC,
constraint and exception audits had not ended and have no result for this run.
The structure check failed on these items::

   fail constant_output: 94 constant outputs not listed under [[allow]] ...
   fail unread_input: 199 unread inputs not listed under [[allow]] ...

Each of these bits is a reserved or unused field of the interface: bits of the
DMA command that are always 0, reserved bits and address bits 63:52 of the
request, and the completion's kind field and reserved bits. They are listed
under ``[[allow]]`` with their reasons (commit ``5ee51f4``).
