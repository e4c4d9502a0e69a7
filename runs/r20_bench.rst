.. ---------------------------------------------------------------------------
.. r20_bench.rst    random-tag window, buffer word errors, survivor tests
.. ---------------------------------------------------------------------------

=======================================================================
Run r20: random-tag window, errors in both buffer words, survivor tests
=======================================================================

Random-tag figure
-----------------

The random-tag run (``random_even``) measured its figure over 10,000 cycles.
Over seeds 1 to 9 it read from 777 to 837, against the goal of at least 800,
and a run of 80,000 cycles for each seed showed that the rate of one part of
10,000 cycles differs from the next by about 16 (standard deviation over 69
parts) within a seed as much as between seeds. The spread was noise of the
measurement, not a property of a seed.

The window is now 100,000 cycles after the same start of 2,000 cycles, and
the run prints the rate of each part of 10,000 cycles beside the figure. The
check of the bench against 800 stays as it was, on the figure of the whole
window. Each seed was run with ``make bench-sim TEST=random_even SEED=n`` on
the RTL of ``8abad20``, and the log of seed 1 reads as follows::

   [102424] random_even: 809 operations per 1,000 cycles over 100000 cycles, parts of 10000 cycles: 803 818 823 796 815 803 793 823 811 807
   FIGURE random_retire_per_kcycle 809

The table below gives the figure of each seed before and after the change.

======  ==============  ===============  ========================
Seed    10,000 cycles   100,000 cycles   Parts below 800 (of 10)
======  ==============  ===============  ========================
1       803             809              2
2       813             804              4
3       777             802              5
4       818             810              3
5       801             809              3
6       795             810              3
7       822             809              2
8       837             806              2
9       811             810              2
Spread  777 to 837      802 to 810
======  ==============  ===============  ========================

The longer window moves the figure by 8 over the nine seeds, just under 1% of
the lowest figure (802). A spread of half that would need about four times
the window. No seed now misses 800, so the goal reads as met at the bench's
seed, but the margin is small. The mean over the 90 parts is 807.8, and 26 of
the 90 parts fell below 800, down to 771, so the rate over a stretch of 10,000
cycles still misses the goal about one time in four. The row of
signoff/pending for the goal still gives the old figures.

Errors in both words of a buffer slot
-------------------------------------

Mutant 8 (``word1_unc_q`` stuck at 0) survived because no run put errors into
both words of one atomic-buffer slot. INJECT changes one macro a write, and
both words of a slot are written in the same cycle.

The testbench now brings its own model of the 256x64 macro
(``tb/fakeram_256x64.sv``), which the sign-off configuration names as the
macro's model. It reads before it writes and takes a whole word on a write,
as the kit's model does once corrected, and stores a word with chosen bits
inverted when the word's data bits 56:0 equal a pattern that the testbench
sets in ``memory_fault_pkg``. The match is on data, not on instance names, so
it works the same on netlists, where the hierarchy is flattened, and the
testbench reaches nothing inside the design. The testbench fails when the
model stores no such word, so a run with another model cannot pass without
the errors.

The run ``ecc`` adds five ATOMIC WRITE operations: errors of 1 and 2, 2 and
1, 2 and 2, and 1 and 1 bits in words 0 and 1, and a 2-bit error in word 1
alone through INJECT memory 15. Each checks the NAK 2 and drain or the
command with the corrected data, one record set for each word in error with
its own memory, severity and the slot's row, and the ECC counters. On the RTL
the run passes. On a copy of ``atomic_buffer.sv`` with the mutant, in the
build folder, it fails::

   ERROR cycle 12403: QP 61: record 1 information 0f204817, expected 0f214827 for a 2-bit error in word 1
   ERROR cycle 13491: QP 63: record 1 information 0f204817, expected 0f214827 for a 2-bit error in word 1
   ERROR cycle 14782: ECC_CORRECTED reads 30, expected 28

The run ``ecc`` also passed on a netlist synthesized from this RTL in the
build folder, with the kit's cell models and the new macro model (21,116
cycles, the same as on the RTL).

Survivor tests
--------------

The weaknesses listed for the survivor tests were dealt with as follows.
Each check was seen to fail on a mutated copy of one RTL file in the build
folder and to pass on the RTL.

==================  ===========================================  ==================================
Test                Change                                       Bad input and failure
==================  ===========================================  ==================================
``pick_order``      each head has a FLUSH behind it, and the     mutant 21: ``head in group 5
                    pick order is read from the FLUSHes'         picked at 540, not after the older
                    commands, with coalescing at its reset       head in group 4 at 561``
                    value
``link_neighbour``  a first pass in each bank without an         mutant 108: ``WRITE 7 retired 6
                    append measures the cycles to the chain's    cycles after the one before`` (17
                    last ACK (19), and the append takes every    failures, at offsets 6 and 7)
                    offset in that span
``pick_neighbour``  the pick is seen as the command of a FLUSH   mutant 97: ``picked 17 cycles
                    behind the lone WRITE, with coalescing on,   after the chain's completion with
                    and the offsets sweep the span of a first    an append 4 cycles after it, 16
                    pass (16 cycles)                             without`` (9 failures)
``time_steps``      each step must also be at most four tsclk    two more tsclk stages on the
                    edges                                        acknowledge: ``NIC time stepped
                                                                 by 5 tsclk edges``
==================  ===========================================  ==================================

On the RTL the time steps are 3 tsclk edges each, and with one stage more
they were 4, which the specification allows and the test passes.

Bench time
----------

The bench check of sign-off passed every run on the RTL, with the machine's
load average between 25 and 37 on 15 cores::

   signoff run signoff/rdma_retire.toml --only lock,design,bench --out build/signoff/bench -j 4

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 62 s
   PASS  bench        16 of 16 items passed, 1011 s
           note: the runs took 92 s in all; over 40 s makes gatesim and mutants slow
   figures: bench_retire_per_kcycle=830 bench_random_retire_per_kcycle=809 bench_peak_retire_per_kcycle=1000 bench_dma_issue_cycles=8

The simulator's processor time of each run is listed below. ``random_even``
takes 60.5 s of the 91.6 s, against about 7 s with the old window (the same
as ``workload``). The twelve runs took 32.6 s before the survivor tests and
40.1 s under load in run r17, so the bench is now more than twice the 40 s
that sign-off asks, and the gate simulation and mutation checks take
correspondingly longer.

=========================================  ========
Run                                        CPU (s)
=========================================  ========
``workload``                               6.9
``random_even``                            60.5
``peak`` with ``pick_order``               2.6
``dma_latency`` with ``buffer_slots``      1.7
``ordering`` with ``walk_append``          2.2
``qp_setup`` with ``tail_table``           1.6
``ecc``                                    3.8
``protocol`` with ``coalesce_table``       0.6
``backpressure`` with ``link_neighbour``   3.4
``reset_clk`` with ``time_steps``          2.0
``reset_ts`` with ``pick_neighbour``       5.1
``drain`` with ``ecc_banks``               1.2
=========================================  ========

The two aims conflict. The spread of the figure over seeds 1 to 9 falls with
the window as listed below (means of the first parts of the 100,000-cycle
runs), and only the full window reaches 1%. The run costs about 0.58 ms of
processor time a cycle, so the other eleven runs (31.1 s) leave room for about
15,000 cycles within 40 s, which is the old window. A window of 20,000 cycles
would take the bench to about 45 s with a spread near 4.5%.

==============  =============  ========
Window          Figures        Spread
==============  =============  ========
10,000          777 to 837     60
20,000          786 to 822     36
30,000          787 to 817     29
50,000          793 to 812     18
100,000         802 to 810     8
==============  =============  ========

``make bench`` ran the 21 tests one after another in the four-state simulator
under the same load, and all passed, ``random_even`` in 106 s and the rest in
4.8 s to 32.5 s each.

Coverage and mutation check
---------------------------

Coverage rose with the new ``ecc`` cases, and both branches of the buffer's
word-1 event path are now reached::

   signoff run signoff/rdma_retire.toml --only coverage --out build/signoff/coverage -j 4

   PASS  coverage     3 of 3 items passed, 898 s

Lines went from 98.29% to 98.94% (1,218 of 1,231) and branches from 98.53% to
98.95% (472 of 477). The buffer lines left out are those of a read that takes
its data from the write queue.

The mutation check ran on the same draw, beside the other two checks::

   signoff run signoff/rdma_retire.toml --only mutants --out build/signoff/mutants -j 4

   PASS  mutants      2 of 2 items passed, 1586 s
           note: survivor 1 (all): rtl/clock_gate.sv:12: u_rob_banks.g_bank[0].g_entry[0].u_gate_entry.clk inverted at pin CLK of u_request_intake.g_tail[53].u_gate_row.u_cell

Mutant 8 is now caught by ``ecc``, and mutants 19, 21, 97 and 108 are still
caught by ``time_steps``, ``pick_order``, ``pick_neighbour`` and
``link_neighbour``. The check took 1586 s against 1062 s in the survivor
run, mostly for the longer ``random_even``. The figures before and after are
listed below.

==============  ========================  ========================  =====
Draw            Before (``2128222``)      After (``1f8134c``)       Bar
==============  ========================  ========================  =====
All modules     28 of 30                  29 of 30                  26
Control logic   20 of 20                  20 of 20                  14
Survivors       1, 8                      1
==============  ========================  ========================  =====

What was not checked
--------------------

``link_neighbour`` still reads the cycles of retirement from the ACK stream,
with one PSN an ACK. The ACKs are all of one QP, whose order the interface
fixes, but the test relies on each ACK leaving as its retire is merged. No
other port shows when an entry without a successor retires.

The random-tag figure moves by just under 1% over seeds 1 to 9, with no
margin to spare, and other seeds may spread it further. The bench's runs take
92 s against the 40 s that sign-off asks, and which of the two aims gives way
is open. ``RANDOM_WINDOW`` in the testbench sets the window.

The bench check ran on ``50057ff``, and coverage and the mutation check on
``1f8134c``. Their testbench differs from the last one only in the note on
the wrapping QP's PSN and in a comment.

The new macro model was run on the synthesized netlist with ``ecc`` alone.
The final netlist was not in the build folder, and the sign-off gate
simulation was not run.

Mutant 1 (a tail-table row clocked on the falling edge) still has no test,
for the reason given with the survivor tests.
