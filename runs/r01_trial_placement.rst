.. ---------------------------------------------------------------------------
.. r01_trial_placement.rst    first synthesis and placement of the full RTL
.. ---------------------------------------------------------------------------

=========================================
Run r01: trial synthesis and placement
=========================================

The first full RTL (8 banks, 2,048 slots, 512 QPs) was synthesized and taken
through placement on the designed floorplan, with scan flops, clock gates, 5%
OCV and 10% on the SRAMs. The RTL was the working tree shortly before commit
``414e599``, so the run is not repeatable from a commit. It decided the first
RTL timing fixes.

The figures of the run are listed below.

=====================  ==============================
Figure                 Value
=====================  ==============================
Synthesized cells      99,576 (26,190 registers)
Synthesized area       25,415 um2 with the macros
SLVT share             2.25% (limit 32%)
Utilization, placed    54.9% (start 53%)
Setup WNS, placed      -900.4 ps (func, SS)
Setup TNS, placed      -593.6 ns, 3,111 endpoints
=====================  ==============================

The worst paths at placement were these.

.. code-block:: text

   u_request_intake.a2_qp[6] -> u_request_intake.free_slot_q[0]      -900.39
   u_request_intake.a2_qp[7] -> u_request_intake.free_slot_q[1]      -544.81
   u_rob_banks.g_bank[1].u_sram.u_macro -> u_ordering_engine.p1_forward_codeword_q[15]  -541.11

The first path is a chain of about 60 OA331 cells. The search for the next free
atomic-buffer slot ran over the slot map after the acceptance decision had
updated it, so the decision and a 256-bit priority chain were in series. The
fix searches the free slots other than the one on offer from registers alone,
as a binary tree, and lets the acceptance decision only choose between that
result and a slot freed in the same cycle.

The second path runs from the raw link at the SRAM output through the next
slot's busy and done look-up and the walk's continue decision to the tag of
the next read, and only then through the compare with the pending writes that
selects the forwarded word. The forwarding compare must run on the raw link
and on the picker's tag in parallel, with the walk decision selecting between
the two results at the end.

Synthesis reported the clock missed by 1,027 ps and relaxed its target for
every path, so paths below these two read worse than they are until the two are
fixed.
