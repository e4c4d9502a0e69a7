.. ---------------------------------------------------------------------------
.. r28_held_pick_tests.rst    testbench cases for the held pick findings
.. ---------------------------------------------------------------------------

=========================================================
Run r28: testbench cases for the held pick and prefetch
=========================================================

1 Tests
=======

Section 2 of the Design Review Record found that no bench run held a pick
in the cases of findings R3-1, R3-2, R3-8, R3-9 and R3-13. Four directed
tests now build such a hold at the ports. A chain of twelve WRITEs of QP
170 is done but for its head, and a WRITE of another QP completes while the
chain is walked, so that it waits for the walk to end (Design
Specification, section 4.11, rule 13). The sweeps step one cycle at a time
over the span from the head's completion to the chain's last ACK, which a
first pass measures (23 or 24 cycles on the RTL). The tests follow
``protocol``, ``qp_setup``, ``ecc`` and ``drain`` in the sign-off runs, and
``+then=`` now takes several names separated by commas. Section 10 of the
Design Specification lists them.

* ``held_context`` (R3-1, R3-2). WRITE A of the held QP retires six cycles
  before WRITE B behind it completes, so B is made head by A's retire and
  held while the cache holds a newer context than the macro. QP 171's macro
  word is three PSNs behind and QP 172's is the disabled word of the
  initialization, and both QPs' PSNs cross bit 22 during the sweep, which
  the ROB word does not hold. A copy of the macro word taken for B shows as
  a NAK 3, a wrong ACK PSN or a DRAINED. Later WRITEs of each QP are checked
  from the cache, after an eviction and after a new set-up.
* ``held_setup`` (R3-8). The held QP is out of the context cache, and every
  entry of the cache owes a write-back. Three set-ups of QPs never set up
  before are sent back to back at each offset, each followed by a WRITE
  that drains if its set-up was lost. A last pass gives every QP one more
  WRITE, read back from its macro.
* ``held_fatal`` (R3-9). The chain's last word W is written with a 2-bit
  error, and WRITE B of QP 176, with a FLUSH behind it, is held. Clean
  passes at offsets 0 to 18 take as held the offsets at which B's ACK
  follows W's by the smallest gap (1 cycle, offsets 0 to 12). Offsets 0, 6
  and 12 are repeated poisoned, each after a reset. B must not be
  acknowledged and the FLUSH must give no command after the FATAL.
* ``held_reset`` (R3-2, R3-13). ``rst_n`` falls at four points of the hold,
  5 to 14 edges after the head's completion as section 4.10 places the pick
  and the chain's last issue. After each reset the held tag serves a new
  WRITE of the same QP beside a walk, and a mixed stream of 600 cycles
  follows the last reset.

A probe bound into the testbench in the build folder, and not committed,
counted the engine's events on the RTL to confirm that the sweeps reach the
windows of the findings. It showed 263 held cycles in ``held_context`` with
no prefetch read, because the held QP was always in the cache. In
``held_setup`` it showed 32 prefetch reads and 28 installs, and in 4 cycles
an install gave way to a set-up that reached the engine with it. In each
poisoned pass of ``held_fatal`` the held WRITE was in P1 when W was in P2,
and in ``held_reset`` all four resets fell while the pick was held, one of
them between a prefetch's read and its install.

2 Bad inputs
============

Each test was run on a mutated copy of ``ordering_engine.sv`` in the build
folder, which breaks the rule that its finding asks for. The copies are
listed below.

====  ==========================================================================
Copy  Change
====  ==========================================================================
M1    the prefetch reads the macro without checking the cache for the held QP
      (``~held_cached`` removed from ``prefetch_read``)
M8    the install does not wait for a set-up in the same cycle and takes the
      entry from it (``~setup_go`` removed from ``prefetch_install``, and the
      install mux prefers the prefetch)
M9    the entry in P1 behind an uncorrectable word in P2 goes on to P2
      (``~p2_fatal`` removed from ``p2_valid_q``)
M2    the held pick keeps its value through ``rst_n`` once the power-on
      state is known (``held_valid_q <= held_valid_q === 1'b1`` in reset)
====  ==========================================================================

M2 holds a power-on X at 0, because a held pick that keeps an unknown value
makes every run fail at once on an unknown ``dma_valid`` in the four-state
simulator, which would say nothing about the test. The first failure of
each copy, and a later one of M1, read as follows::

   M1 held_context  ERROR cycle 696: NAK out of sequence 00000000003ffff4000000ab00000031 for an operation that was in sequence
   M1 held_context  ERROR cycle 2971: ACK 0000c00000c00000000000ac00000000: PSN 800000 of QP 172 is next in order
   M8 held_setup    ERROR cycle 1049: DRAINED 00000000f80000f8000000f800000002 for QP 248, which was not disabled by an error
   M9 held_fatal    ERROR cycle 2419: WRITE of QP 176 completed 0 cycles after the head was acknowledged after the FATAL
   M2 held_reset    ERROR cycle 722: register_address 0003 answered status 1, expected one of 0001
   M2 held_reset    ERROR cycle 732: DRAINED 0000000000000000000000b100000002 covers 1 PSNs but QP 177 has 0 in flight

M8 lost 4 of the 84 set-ups, the ones that met an install, and M9 failed in
all three poisoned passes.

3 Results
=========

The four tests are listed below with their results in the four-state
simulator on the RTL of ``2ae98c4`` and on the mutated copy, and the
processor time that each adds to its sign-off run in Verilator. The time
varied by up to 0.3 s between runs under the machine's load.

================  ==============================  ==========  ===================  ========
Test              Scenario                        RTL         Mutated copy         Time (s)
================  ==============================  ==========  ===================  ========
``held_context``  held pick of a QP whose cached  pass        M1: fail, 49 errors  0.9
                  context is newer than its
                  macro, 2 QPs x 25 offsets
``held_setup``    3 set-ups at each of 28         pass        M8: fail, 16 errors  0.7
                  offsets of a hold with a
                  prefetch
``held_fatal``    uncorrectable word ending the   pass        M9: fail, 3 errors   0.9
                  walk, 3 held offsets
``held_reset``    ``rst_n`` at 4 points of a      pass        M2: fail, 20 errors  1.0
                  hold, then traffic
================  ==============================  ==========  ===================  ========

None of the four tests fails on the RTL, so no miss is listed. The twelve
runs of the bench before this change were also run on each copy. They catch
M1, in ``workload``, ``random_even``, ``backpressure``, ``reset_clk`` and
``reset_ts``, and miss M8, M9 and M2 in every run, as the table below shows
for the same simulator. The copies were not run in Verilator.

=====  ==================  ==================
Copy   Runs before         Runs after
=====  ==================  ==================
M1     5 of 12 fail        8 of 12 fail
M8     0 of 12 fail        1 of 12 fail
M9     0 of 12 fail        1 of 12 fail
M2     0 of 12 fail        1 of 12 fail
=====  ==================  ==================

4 Sign-off bench
================

The bench check passed with the new runs on ``8429324``, with a load
average of 10 to 15 on 15 cores::

   signoff run signoff/rdma_retire.toml --only lock,design,bench --out build/signoff/bench -j 4

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 19 s
   PASS  bench        16 of 16 items passed, 739 s
           note: the runs took 85 s in all; over 40 s makes gatesim and mutants slow

The four tests add about 3.5 s of the 85 s, taken as the least of three
runs of each sign-off run with and without its new test. ``make bench`` also
passed all 25 tests one after another in the four-state simulator, each new
test in 6.2 to 7.2 s.

5 Not checked
=============

The coverage and mutation checks and the gate-level runs were not made with
the new runs. The tests reach nothing inside the design, so they should run
on netlists unchanged.

The RTL of ``2ae98c4`` already checks the cache before the prefetch's read,
makes the install wait for a set-up and stops the entry behind a fatal word,
so the tests show no defect there. The findings stay open in the Design
Review Record until the changes that it asks for are made, and the tests
then cover them. The RTL keeps the context of the entry in P2 in a cache
entry, so the case of R3-1 in which the held QP is in the retire register
but not in the cache cannot be built at the ports. The retry of R3-2 is
reached only where an install gave way to a set-up in ``held_setup``, with
the pick still held. A retry after the held pick has gone, with a newer
copy in the cache, was not built.

``held_fatal`` takes the held offsets from clean passes, so it relies on the
block keeping the same timing in a clean and a poisoned pass up to the
uncorrectable word. The set-ups of ``held_setup`` met an install at 4 of the
28 offsets. A change that moves the install by a few cycles still falls
inside the swept span, but a change to the picker could make the hold start
after the set-ups have passed.
