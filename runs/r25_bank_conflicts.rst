.. ---------------------------------------------------------------------------
.. r25_bank_conflicts.rst    lost retire cycles with random tags
.. ---------------------------------------------------------------------------

=================================================
Run r25: lost retire cycles with random tags
=================================================

The random-tag run of the testbench (``random_even``) retired 777 to 837
operations per 1,000 cycles over seeds 1 to 9, against 828 to 849 with
sequential tags. Bank conflicts were the suspected cause. A probe
(``tb/stall_probe.sv``, commit ``dfd430f``) is bound into the bench only by
``make stalls`` (commit ``e0ea311``), which runs the RTL in the simulator over
seeds 1 to 9 and prints one column a seed. It classifies every cycle of the
10,000-cycle window by what the retire stage (P2) did, and an empty P2 by what
held P1 and P0 in the cycles before. It also counts what held the intake's
acceptance stage. The sequential run is ``make stalls STALL_TEST=workload``.

1 Cause
=======

The engine is busy in about 96% of the window, and the ROB holds about 280
tags, so the engine limits the figure. Bank conflicts cost little: a pick held
off by the walk's bank or by a link write-back takes about 40 cycles in
10,000, and the full bank queues that hold the intake do not starve the
engine. The largest avoidable loss is the context miss of a picked entry,
about 800 cycles. Two of every three picks missed, because the 16 QPs share
8 cache entries and a pick goes to a QP other than the one just walked. With
random tags the picker's order follows the tags rather than age, so fenced
operations wait longer, the fence epochs hold the intake in 12% of the cycles
instead of 6%, and the engine more often finds no ready slot.

Three changes were tried on a scratch copy and not kept: an ideal
oldest-first picker gave 817 to 839, 16 cache entries gave 848 to 887 (the
workload has exactly 16 QPs, and the flops exceed the budget), and the
workload without fences gave 840 to 859.

2 Fix
=====

Commit ``ceec6c8`` keeps a picker's offer that P1 does not take in a held
pick, owned by the engine, and reads it before the picker's next offer. The
held pick is read beside the walk as picks were before, and the QP of its
first such read is registered from the bank's pick read path. In a cycle in
which the context macros are idle its context is read, and in the next cycle
installed in the cache, so that the held pick hits when the walk ends. The
change adds 29 flops (held pick 13, QP 9 with its valid, prefetch state 4,
the pick's bank 3), a 9-bit read-data mux over the banks, eight 9-bit
compares and the muxes of the context port. The specification (sections 4.4
to 4.6, 4.11 and 9) and the throughput model follow the change.

3 Lost cycles
=============

The probe's table before (``e0ea311``) and after (``ceec6c8``) is listed
below, as the mean per 10,000-cycle window over seeds 1 to 9.

=====================================  ========  ========  ==========  ==========
Retire stage, cycles                   Random,   Random,   Sequential  Sequential
                                       before    after     before      after
=====================================  ========  ========  ==========  ==========
Retired                                8,081     8,414     8,405       8,753
Issue pass of FLUSH or ATOMIC WRITE    797       841       828         858
Context miss                           801       524       654         262
No ready slot                          119       25        8           20
Picker bubble, ready slot              70        14        39          4
Walk successor not done                43        35        9           7
Pick held off by the walk's bank       23        55        14          35
Pick held off by a link write-back     20        17        2           1
Fence park                             31        31        32          35
Link wait and re-read                  13        38        8           15
Command path busy                      2         5         1           10
Lost, total                            1,919     1,586     1,595       1,247
=====================================  ========  ========  ==========  ==========

The intake's acceptance stage is listed below in the same way. No cycle
lacked a free tag or an offered request, and no output was held by
``dma_ready`` or ``ack_ready``, which the run keeps high.

=====================================  ========  ========  ==========  ==========
Intake, cycles                         Random,   Random,   Sequential  Sequential
                                       before    after     before      after
=====================================  ========  ========  ==========  ==========
Accepted                               8,147     8,426     8,435       8,742
Bank queue full                        635       1,291     1,007       1,008
Fence epochs full                      1,218     282       557         249
Picks taken                            1,173     1,594     1,020       1,253
Busy tags, mean                        276       165       263         178
=====================================  ========  ========  ==========  ==========

4 Figures
=========

The bench figures of each seed are listed below, from the probe build for the
two workloads and from ``peak`` and ``dma_latency`` runs of the same commits.

===============================  =======  ===  ===  ===  ===  ===  ===  ===  ===  ===
Figure                           Commit   1    2    3    4    5    6    7    8    9
===============================  =======  ===  ===  ===  ===  ===  ===  ===  ===  ===
``random_retire_per_kcycle``     before   803  813  777  818  801  795  822  837  811
(at least 800)                   after    839  840  832  851  823  841  862  851  845
``retire_per_kcycle``            before   830  836  832  849  844  846  840  828  845
(at least 800)                   after    878  878  866  871  883  869  878  875  866
``peak_retire_per_kcycle``       before   all 1000
(at least 1000)                  after    all 1000
``dma_issue_cycles``             before   all 8
(at most 9)                      after    all 8
===============================  =======  ===  ===  ===  ===  ===  ===  ===  ===  ===

The throughput model (``make throughput``, seeds 1 to 5) gives 879, 886 and
865 for the random-tag workload at 6, 8 and 10 banks, and 874, 877 and 880 for
the sequential one, against 839, 844, 849 and 837, 836, 836 before.

5 Open
======

* Seed 5 of the random-tag run gives 823, below the 830 that was aimed at.
  The remaining misses are mostly held picks that a short walk gives too
  little time: about 110 a window had no held pick, about 90 were never read
  beside the walk, about 190 had their QP seen only in the cycle of their own
  read, and about 170 were still waiting for the context macro.
* The picker's age order with random tags is unchanged. An ideal
  oldest-first picker was worth about 20 in the mean.
* Synthesis, layout and timing were not run. The held pick's tag joins the
  pick's tag in one 2:1 mux, with a registered select, on the path from the
  picker's ready bits to the banks' forwarding compare, which is next to the
  worst path (``restore_tag`` to ``p1_forward_codeword``). The new QP path
  from the pick read to the context macro passes through a register.
* The layout, the README's figures of the frozen RTL and the constraint
  audit are left as they were. Coverage, mutants and the gate-level runs
  were not run on this change.
