.. ---------------------------------------------------------------------------
.. r45_rtl_mends.rst    six RTL mends, their tests and first layout
.. ---------------------------------------------------------------------------

=================================================
Runs r45 to r47: six RTL mends and their layout
=================================================

Directed and random traffic at the ports of the signed-off RTL (commit
``4b6d7e4``, 8 banks, and 6 banks where stated) showed six departures from the
requirements and the Interface Specification. The mends are in commits
``51ec141`` to ``d4f3e46``, and each has a directed test that fails on the old
RTL and passes on the new (section 2). Run r45 judged the first five mends at
the tree stage, run r46 laid out the whole change to GDS, and run r47
measured the sustained rate at 6, 8 and 10 banks.

1 Causes and mends
------------------

The causes and mends are listed below.

===================  ===========================================  ===========================================
Defect               Cause                                        Mend
===================  ===========================================  ===========================================
Operation lost when  A retire read of the entry in the intake's   The forward passes the link that the held
appended as its      hold register was forwarded the word         word is written with, beside the word.
tail is read         without the link that the acceptance wrote   At P2 an entry without a link retires
                     into it in that cycle, and P2 cleared the    only where tail[q] holds its tag, and is
                     tail without a compare, so the appended      otherwise made head again (commit
                     operation was never made head                ``51ec141``)
PSN bits 23:22       The full PSN took bits 23:22 from the        The full PSN is the expected PSN plus the
across 2^22          expected PSN, whatever the 22-bit distance   sign-extended 22-bit distance, formed in
                                                                  P2 from a 21-bit compare and a select
                                                                  (``f24c04f``)
NIC time wrap        A plain 48-bit compare refused the wrapped   Forward means less than 2^47 ns ahead,
at 2^48 ns           time, so the time base stayed stale          modulo 2^48 (``747eba2``)
Time-out modulo      A 32-bit start and difference wrapped        40-bit start and difference, saturating at
2^32                 after a forward step of the NIC time         2^32 ns, and a step of 2^32 ns or more
                                                                  marks every pending entry (``99a40d2``)
Fenced command       A parked operation was freed by the          The engine frees the next epoch when the
after 14 cycles      registered oldest-epoch pointer and went     last operation of the oldest one retires
                     back through the head bit and the picker     at P2, and reads the parked operation
                                                                  straight from its park register
                                                                  (``1727407``)
783 to 788 per       The held pick was read in every cycle of a   Once its QP is known, the held pick skips
1,000 cycles at      walk, ahead of its bank's queue, so the      a bank whose queue holds an entry and is
6 banks              intake stalled on a full bank queue in one   read when the walk ends (``f35c465``)
                     cycle in five
===================  ===========================================  ===========================================

2 Tests
-------

Each test below was run in the simulator at 8 banks with the new bench on the
old RTL (``4b6d7e4``) and on the new (``d4f3e46``).

=================  ===========================================================  ==========
Test               Old RTL                                                      New RTL
=================  ===========================================================  ==========
``append_race``    tag 24 not retired within 400 cycles, RETIRED 6 of 7; 3 of   pass
                   39 sweep cases lose the appended WRITE
``psn_boundary``   NAK 3 with PSN 0x000000, commands with 0x000000 and          pass
                   0x000004, repeat of 0xFFFFFF gives NAK 3 with 0x3FFFFF
``time_wrap``      STATUS time base stale 1,075 cycles after the wrap, ACK      pass
                   2,189 cycles after its completion
``time_jump``      ACK 713 cycles after a step of 2^32 + 1,000 ns, none within  pass
                   3,000 cycles with a time-out of 0xFFFFF000 ns
``fence_latency``  command 14 cycles after the completion, fenced FLUSH and     pass
                   ATOMIC WRITE, other QP and same QP
=================  ===========================================================  ==========

The all-bank-0 shape of the lost append and the short random run with
completions one to three cycles after their descriptors stay in
``append_race``, but neither fails on the old RTL, so only its first part and
the sweep separate the two. The fenced command now comes 9 cycles after the
completion for another QP and 8 for the same QP (Design Specification,
section 4.10). All 31 tests pass on the new RTL at 8 banks in the simulator.

3 Run r45: the tree stage at 4 threads
--------------------------------------

Run r45 took the first five mends through the clock tree at 4 threads, as a
probe. The tree stage read +57.4 ps, above its 50 ps margin, but the
placement read +79.0 ps against the 80 ps margin. The worst path ran from the
intake's tail look-up through the acceptance decision into the ripple carry
of an epoch count::

   u_request_intake.a2_tail_tag_q[9]  ...  FAx1 x 9  ...  epoch_count_q[23]/D
   1004.5 arrival, 1083.5 required, 79.0 slack

The count plus one and minus one are now formed from the registers, and the
decision selects between them (commit ``d4f3e46``).

4 Run r46: layout of the mended RTL
-----------------------------------

Run r46 is ``make signoff SIGNOFF_JOBS=8`` from a clean clone of commit
``d4f3e46``. The layout reached GDS in 14 minutes with every stage above its
margin, and the run stopped at the RC correlation check. The stage figures of
the router are listed below against those of run r44.

==============================  ==========  ==========  ==========
Stage                           r44         r46         Margin
==============================  ==========  ==========  ==========
Placement (margin check)        +96.6 ps    +94.8 ps    80 ps
Clock tree                      +68.2 ps    +64.5 ps    50 ps
Global route                    +46.7 ps    +57.5 ps    30 ps
Detailed route                  +27.6 ps    +52.7 ps    0 ps
Final, setup at SS              +28.9 ps    +44.5 ps    --
Final, hold at FF               +13.6 ps    +11.8 ps    --
Cells synthesized               118,077     123,519     --
Cells placed, without fill      146,952     153,976     --
Utilization                     58.0%       59.7%       51 to 62%
==============================  ==========  ==========  ==========

The RC correlation gave::

   rc_correlation: 1000 paths, mean error 2.69% (bias -2.07%), worst 12.08%
   rc_correlation: FAIL, worst error over 10.0%

One path was over 10%, from the injection flag of bank 5 into the write data
of bank 0's macro. Its last net, from an XNOR2x2 to ``wd_in[30]``, is read as
34.8 fF and 55.5 ps of wire from the global routes and as 47.6 fF and 171.9 ps
from the extraction. The next worst path reads 9.0%. The layer R and C of
``flow/layer_rc.tcl`` were fitted on run r16 and were not fitted again, so
the miss stands in ``signoff/pending`` with its figure.

Trial run r49 split every net over 150 um at placement (``repair_design
-max_wire_length 150``), at 4 threads and from the synthesis of r46. The RC
correlation then read a mean error of 3.06% and a worst of 14.73%, again on
paths into the write-data pins of bank 0's macro, which face the west edge of
the die. Long nets alone do not explain the gap, so the trial is not in the
flow. The per-layer R and C were not fitted again. The views in
``views/`` were then written from this layout, and the closing run r48 starts
from that commit.

5 Run r47: sustained rate at 6, 8 and 10 banks
-----------------------------------------------

Run r47 is ``make bank-rates`` and ``make stalls BANKS=6`` on seeds 1 to 10 at
commit ``d4f3e46``. The random-tag figures are listed below in operations
retired per 1,000 cycles, against those of the old RTL (commit ``4b6d7e4``).

=====  ===============  ===============
BANKS  Old RTL          r47
=====  ===============  ===============
6      782 to 788       831 to 846
8      836 to 841       833 to 858
10     846 to 860       841 to 857
=====  ===============  ===============

At 6 banks the probe counts, per 100,000 cycles, 4,028 context misses
(9,531 before), 9,467 cycles of the intake on a full bank queue (20,776) and
6,573 on a fourth fence epoch (726), with 220 busy tags on average (103). The
fence epochs now bound the operations in flight.

6 Not checked or open
---------------------

* The bench's Verilator build did not finish within an hour at any bank
  count, so every figure and test result above comes from the simulator. The
  sign-off command's own bench build is not affected (r48).
* The tests ``ecc`` and ``ecc_banks`` fail at 6 banks, on the old RTL as on
  the new: ``ecc`` sees ``ack_valid`` unknown from cycle 6,308, and
  ``ecc_banks`` reads empty log records where it expects a corrected error of
  bank 0. Neither was traced. The block is built at 8 banks, where both pass.
* A pick whose QP is known also waits on a queued bank when the source is a
  parked operation read ahead of it. This costs at most a cycle and was not
  measured alone.
* The RC correlation's worst path (section 4) is open.
* A parked operation whose context is evicted in the last few cycles before
  its epoch is freed misses, and its command comes one cycle later (10). The
  prefetch keeps the parked QP's context otherwise, at the cost of one of the
  eight cache entries during a long fence. Neither was measured.
