.. ---------------------------------------------------------------------------
.. r36_held_evict.rst    directed test for the prefetch-done flag
.. ---------------------------------------------------------------------------

=================================================
Run r36: a directed test for the prefetch's flag
=================================================

The mutation check of run r35 left mutant 100 alive: the term
``~held_qp_valid_q`` in the clear of ``prefetch_done_q`` in the ordering engine
stuck at 1, so that the flag is cleared in every cycle. The prefetch of a held
pick then reads the context macro again after its installed context has been
evicted by other installs during the hold, and the held pick hits when the
walk ends where the design misses once.

Specification section 4.6 now states the rule that this breaks: a prefetch
that was installed is not made again while the pick stays held, even where a
later install takes its entry. A hit costs nothing and a context miss holds
P1 for one cycle (section 4.11, rule 2), so the rule shows at the ports as one
cycle. The test ``held_evict`` holds a WRITE of QP 190, with a FLUSH behind it,
beside a walk of 48 WRITEs, and sends eight QP set-ups during the hold, once
its context has been read ahead and installed. It runs two passes from a
reset, which differ only in the set-ups' QPs. In the first they are cached and
install nothing, in the second they are new and evict QP 190. The FLUSH's
command must come exactly one cycle later in the second pass. The test follows
``peak`` and ``pick_order`` in one run, and adds about 1,100 cycles.

On the RTL and on a copy with the mutant, in the simulator::

   RTL     held_evict: kept pass: FLUSH command 56 cycles after the chain's head
   RTL     held_evict: evicted pass: FLUSH command 57 cycles after the chain's head
   RTL     BENCH PASS
   mutant  held_evict: evicted pass: FLUSH command 56 cycles after the chain's head
   mutant  ERROR cycle 1048: held FLUSH of QP 190 gave its command 56 cycles after the
           chain's head with its context evicted during the hold and 56 with it kept,
           where a context evicted after its prefetch was installed must miss once and
           cost one cycle
   mutant  BENCH FAIL

Of the twelve bench runs on the mutant copy, only the one with ``held_evict``
failed. The sign-off command's bench, coverage and mutation checks were then
run on the branch with the test (commit ``5bb8ce9``, whose RTL and bench
equal those of ``3bf9563`` on the main line)::

   signoff run signoff/rdma_retire.toml --only bench,coverage,mutants -j 2

   PASS  bench        16 of 16 items passed, 1568 s
           note: the runs took 76 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     3 of 3 items passed, 1619 s
   PASS  mutants      2 of 2 items passed, 2953 s
           note: survivor 1 (all): rtl/clock_gate.sv:12: ... clk inverted at pin CLK of u_request_intake.g_tail[53].u_gate_row.u_cell

The figures before and after are listed below.

==============================  ============  ============
Figure                          r35           r36
==============================  ============  ============
Mutants caught, all             29 of 30      29 of 30
Mutants caught, control         19 of 20      20 of 20
Lines covered                   99.14%        99.14%
Branches covered                99.20%        99.20%
Bench run time                  87 s          76 s
==============================  ============  ============

The bench's run times were read on a loaded machine and vary by some 10 s
between runs. The test leaves open the mutant's second effect, a read again
in the cycle right after a read whose install was refused, and it relies on
both passes keeping the same timing up to the set-ups, which it checks by
failing when the set-ups are answered after the walk's last ACK.
