.. ---------------------------------------------------------------------------
.. r27_review_fixes.rst    fixes from the review of the held pick
.. ---------------------------------------------------------------------------

=================================================
Run r27: fixes from the review of the held pick
=================================================

The findings R3-1 to R3-20 of the Design Review Record, section 2, were
checked against the RTL of ``ceec6c8``. One fault was found and fixed in the
ordering engine (``44ec18a``). The other findings needed only a precise rule
in the Design Specification (``5506462``), and the throughput model now
charges the held pick's bank reads (``9e5147d``). The resolution of each
finding stands in section 2.3 of the record.

1 Cause and fix
===============

The prefetch install waited only while P1 held a picked entry. A walked entry
has the QP of the entry before it and misses only when its raw QP field is in
error, and it then reads the context macro in its second, stalled P1 cycle.
A prefetch read in the first cycle of such a miss was installed in the second
one. The macro made the read of P1, so the write-back of a changed victim was
dropped, and the fill in the third cycle could install a QP that the prefetch
had just installed. The install now also waits while P1 is stalled, which adds
one register input to its enable. Without an error in a walked word the two
cases never meet, so the bench figures did not move.

A scratch monitor, bound into the engine and not kept in the project, counted
installs that drop a changed victim and QPs held by two entries. A second
scratch module flipped QP bit 8 of the SRAM word that a walked entry takes in
P1, in a cycle in which the prefetch reads, on ``workload`` seed 1. On the
engine of ``ceec6c8`` the monitor and the bench reported the following::

   CHECK dropped write-back at 2504000
   ERROR cycle 2231: NAK out of sequence 000000000028e3c30000000100000031 for an operation that was in sequence
   CHECKS prefetch installs 911, dropped write-backs 4, doubled entries 0

On ``44ec18a`` the same six flips gave no dropped write-back and no NAK. That
run still fails, because the bench expects no corrected reads
(``ECC_CORRECTED reads 3, expected 0``). Without flips the monitor reported
nothing on ``workload`` and ``ecc`` at either commit. Its check of doubled
entries fired on a copy of the engine whose prefetch skipped the cache
compare.

2 Figures
=========

The bench figures of each seed are listed below, from ``make bench-sim``
runs before (``ceec6c8``, merged on main) and after (``44ec18a``). The
random-tag figure is taken over the bench's window of 100,000 cycles, and the
sequential one over its window of 10,000 cycles.

===============================  ======  =======  ====  ====  ====  ====  ====  ====  ====  ====  ====
Figure                           Window  Commit   1     2     3     4     5     6     7     8     9
===============================  ======  =======  ====  ====  ====  ====  ====  ====  ====  ====  ====
``random_retire_per_kcycle``     100k    before   838   836   839   839   841   840   837   837   837
(at least 800)                           after    838   836   839   839   841   840   837   837   837
``retire_per_kcycle``            10k     before   878   878   866   871   883   869   878   875   866
(at least 800)                           after    878   878   866   871   883   869   878   875   866
``peak_retire_per_kcycle``       run     before   1000  1000  1000  1000  1000  1000  1000  1000  1000
(at least 1000)                          after    1000  1000  1000  1000  1000  1000  1000  1000  1000
``dma_issue_cycles``             run     before   8     8     8     8     8     8     8     8     8
(at most 9)                              after    8     8     8     8     8     8     8     8     8
===============================  ======  =======  ====  ====  ====  ====  ====  ====  ====  ====  ====

The random-tag log of seed 1 reads as follows on both commits::

   [102424] random_even: 838 operations per 1,000 cycles over 100000 cycles, parts of 10000 cycles: 839 837 843 844 850 820 837 848 829 828

The throughput model with the held pick's reads charged gives 827, 866 and 871
for the random-tag workload at 6, 8 and 10 banks (879, 886 and 865 before),
and 850, 872 and 875 for the sequential one. At 6 banks its bank occupancy is
66% with random tags and 69% with sequential ones, and the intake waits on a
full bank queue in about 1,950 cycles of a random-tag run.

3 Checks
========

All 21 runs of ``make bench`` passed, and so did ``make model-check``. The
sign-off of the sources and the bench reported the following::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 24 s
   PASS  bench        16 of 16 items passed, 634 s
   figures: bench_retire_per_kcycle=878 bench_random_retire_per_kcycle=838 bench_peak_retire_per_kcycle=1000 bench_dma_issue_cycles=8

Verilator's lint (``--lint-only -Wall`` over the files of ``design.json``, with
the kit's models of the macros and the clock gate) gave the same 44 warnings
before and after the fix, all of them unused bits and parameters and open
ports of the SEC-DED blocks.

4 Open
======

* A walked entry that misses is filled without a second look-up. A set-up or a
  prefetch that installs its wrong QP in its first P1 cycle therefore still
  gives that QP a second entry. Set-up had this before the held pick. Closing
  it needs the look-up repeated at the fill, which lies on the path from the
  SRAM to the cache.
* A context fill that completes in the cycle after an uncorrectable ROB word
  in P2 still logs its error and can send NAK 1 behind FATAL. This is older
  than the held pick.
* With two flips in walked words six cycles apart, the scratch injection on
  ``workload`` left 164 operations in flight at both commits. The injection
  then forced a variable of the engine, whose value outlives a release, so the
  hang may be an artifact of it. It was not followed up.
* The pipeline model was not extended with a cache of one entry, the held pick
  and the prefetch (Protocol Models, section 3.6), and ``make model`` was not
  run.
* Synthesis, timing and layout were not run on the change. Coverage, mutants
  and the gate-level runs were not run.
* The directed tests of R3-1, R3-8 and R3-9 are not yet in the testbench.
