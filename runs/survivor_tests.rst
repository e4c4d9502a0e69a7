.. ---------------------------------------------------------------------------
.. survivor_tests.rst    tests for the survivors of the mutation check
.. ---------------------------------------------------------------------------

=============================================
Tests for the survivors of the mutation check
=============================================

Surviving mutants
-----------------

The mutation check of run r11 left six survivors of its draw, and a run of
the same draw on the testbench of ``8cf2a2b`` left the same six::

   survivor 1 (all): rtl/clock_gate.sv:12: u_rob_banks.g_bank[0].g_entry[0].u_gate_entry.clk inverted at pin CLK of u_request_intake.g_tail[53].u_gate_row.u_cell
   survivor 8 (all): rtl/atomic_buffer.sv:248: u_atomic_buffer.word1_unc_q stuck at 0
   survivor 19 (all): rtl/sync_cell.sv:15: u_time_base.u_sync_request.stage1_q inverted
   survivor 21 (all): rtl/rob_status.sv:264: bit 3 of the value after 'newest_group_q <= '0;' inverted, in the logic of u_rob_status.newest_group_q (Yosys's $mux, pin Y, bit 3 of 6)
   survivor 97 (control): rtl/ordering_engine.sv:274: u_ordering_engine.pick_bank[0] stuck at 0 as the condition of 'write_back_pending[pick_bank]', in the logic of u_ordering_engine.pick_blocked (Yosys's $bmux, pin S, bit 0 of 3)
   survivor 108 (control): rtl/rob_banks.sv:500: 'flight_row[b] == query_row' stuck at 1, in the logic of u_ordering_engine.query_in_flight

Run r11 judged all six invisible at the ports. Four of those judgements do
not hold. Mutant 21 inverts the output of the reset multiplexer, not only
the reset value, so bit 3 of the newest group flips in every cycle without
an acceptance and the picker starts its search eight groups away every
other cycle. Mutant 19 doubles the snapshot rate, and the NIC time then
steps every one or two tsclk edges, which the ECC timestamps show. Mutants
97 and 108 change only cycles, but the design specification states those
cycles exactly, and the ACK stream shows them when each ACK covers one PSN.

Each mutant was also written into a copy of the RTL in the build folder,
switched on by a plusarg, and every new test was seen to fail on its mutant
and pass on the RTL. The copy of mutant 108 stuck the row compare of every
bank, where the draw sticks that of one bank, and the test therefore covers
all eight banks.

Tests
-----

============  ===================================================  ======================================
Mutant        Behaviour that the specification binds               Check
============  ===================================================  ======================================
1             none at the ports (below)                            none
8             none at the ports (below)                            none
19            the snapshot round trip takes three or four tsclk    ``time_steps``: different ECC
              cycles (design specification, section 5.2), and a    timestamps lie at least three tsclk
              timestamp is the NIC time of the read (interface     edges apart
              specification, section 7.3)
21            with tags in ring order the picker takes the         ``pick_order``: twelve heads made
              oldest ready head (design specification, section     ready during a walk send their ACKs
              4.11, rule 13)                                       in tag order
97            a pick waits only for the bank of the walk's next    ``pick_neighbour``: a write-back in
              read or a bank holding a link write-back (rule 14)   the even bank beside the pick does not
                                                                   delay the lone WRITE's retire
108           an entry without a link retires at P2 unless a       ``link_neighbour``: a walked chain
              link update of its own slot is pending (rule 5),     sends its eight ACKs in eight
              and a walk retires one entry a cycle (section 4.5)   consecutive cycles
============  ===================================================  ======================================

The failures on the mutated copy read as follows::

   ERROR cycle 2833: NIC time stepped by 1 tsclk edges, less than one round trip of the handshake
   ERROR cycle 736: round 1: head in group 19 retired at 712, not after the older head in group 18 at 731
   ERROR cycle 567: lone WRITE in bank 1 retired 2 cycles after the chain with an append 4 cycles after the completion, 1 without
   ERROR cycle 423: chain ending in bank 0, append 6 cycles after the completion: WRITE 7 retired 6 cycles after the one before

On the RTL the time steps were 3, 3, 3 and 3 tsclk edges, and the mutant
gave 1, 2, 1, 2, 1, 2 and 1.

Mutants with no test
--------------------

Mutant 1 clocks the flops of tail-table row 53 on the falling edge. They
then load half a cycle early, with the enable and data of the same cycle,
which come from registers. Their one reader, the acceptance look-up, samples
on the next rising edge and already passes on the write and the clear of
that cycle, so it reads the same value. An input could tell the two apart
only by changing after the falling edge, and the port budgets of the design
specification (section 6.2) have every input settled by then. On the
mutated copy the runs ``qp_setup`` with ``tail_table``, ``ordering`` with
``walk_append``, and ``workload`` passed.

Mutant 8 drops the uncorrectable flag of word 1 when both words of one
atomic-buffer read report an error. Error injection changes one memory a
write, and both words of a slot are always written together, so no slot
ever holds two words in error. On the mutated copy the runs ``ecc``,
``drain`` with ``ecc_banks``, and ``dma_latency`` with ``buffer_slots``
passed.

Results
-------

The bench and coverage checks were run with the command below, and all
twelve runs passed on the RTL::

   signoff run signoff/rdma_retire.toml --only design,bench,coverage --out build/signoff/bench -j 4

   PASS  design       14 of 14 items passed, 25 s
   PASS  bench        16 of 16 items passed, 594 s
   PASS  coverage     3 of 3 items passed, 653 s

Coverage stands at 98.29% of lines and 98.53% of branches. The twelve runs
took 32.6 s of simulator time together, of which the four runs that now
carry a second test took 8.6 s (``peak`` with ``pick_order`` 2.27 s,
``backpressure`` with ``link_neighbour`` 1.41 s, ``reset_clk`` with
``time_steps`` 2.22 s, ``reset_ts`` with ``pick_neighbour`` 2.66 s).

The mutation check was then run on the same draw::

   signoff run signoff/rdma_retire.toml --only mutants --out build/signoff/mutants -j 4

   PASS  mutants      2 of 2 items passed, 1062 s
           note: survivor 1 (all): rtl/clock_gate.sv:12: u_rob_banks.g_bank[0].g_entry[0].u_gate_entry.clk inverted at pin CLK of u_request_intake.g_tail[53].u_gate_row.u_cell
           note: survivor 8 (all): rtl/atomic_buffer.sv:248: u_atomic_buffer.word1_unc_q stuck at 0

Mutants 19, 21, 97 and 108 are now caught, each by its new test, and
mutants 1 and 8 remain. The figures before and after are listed below.

==============  ======================  ======================  =====
Draw            Before (``8cf2a2b``)    After (``d761bc1``)     Bar
==============  ======================  ======================  =====
All modules     26 of 30                28 of 30                26
Control logic   18 of 20                20 of 20                14
Survivors       1, 8, 19, 21, 97, 108   1, 8
==============  ======================  ======================  =====

What was not checked
--------------------

The offsets of ``link_neighbour`` (5 to 8 cycles) and ``pick_neighbour``
(3 to 6 cycles) were placed where the mutated copy showed the hazard. The
expected outcome follows from the specification, but a change of the
pipeline's timing could move the hazard out of the window, and the tests
would then pass without reaching it.

``pick_order`` and the two neighbour tests read the retire order and its
cycles from the ACK stream, with one PSN an ACK. The interface leaves the
order of ACKs of different QPs free, so they rely on the coalescer sending
each ACK as it is merged, as the design specification describes it.

``time_steps`` checks only the lower bound of the round trip, and needs the
bench to drive a new ts_time value at every tsclk edge.

No run puts an error into word 1 of the atomic buffer, which coverage shows
as the two unreached branches of its event path. A fault there other than
mutant 8 would go unseen as well.

The gate-level runs were not repeated with the new tests.

Run r17: the new tests on the final netlists
--------------------------------------------

Run r17 repeated the checks that the bench feeds on commit ``2128222``, with
the synthesized netlist, the DEF and the GDS of the final layout of run r16
copied in, while the full sign-off of run r16 ran beside it::

   signoff run signoff/rdma_retire.toml --only bench,coverage,mutants,gatesim -j 4 --out build/signoff/r17

   PASS  bench        16 of 16 items passed, 1691 s
   PASS  coverage     3 of 3 items passed, 1702 s
   PASS  gatesim      24 of 24 items passed, 2018 s
   PASS  mutants      2 of 2 items passed, 2374 s
           note: survivor 1 (all): rtl/clock_gate.sv:12: u_rob_banks.g_bank[0].g_entry[0].u_gate_entry.clk inverted at pin CLK of u_request_intake.g_tail[53].u_gate_row.u_cell
           note: survivor 8 (all): rtl/atomic_buffer.sv:248: u_atomic_buffer.word1_unc_q stuck at 0

Every run, the new tests included, passes on the synthesized and on the final
netlist from three random starts and from all ones. The mutation check caught
93.3% over all modules and 100% in control logic, and coverage stands at 98.29%
of lines and 98.53% of branches. The command noted that the runs took 40.1 s
in all, at the 40 s above which it calls gate simulation and mutants slow,
with the other run loading the machine.
