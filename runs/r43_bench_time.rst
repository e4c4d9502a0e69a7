.. ---------------------------------------------------------------------------
.. r43_bench_time.rst    bench run time, profile and fix
.. ---------------------------------------------------------------------------

===============================
Run r43: the bench's run time
===============================

The 12 bench runs of the sign-off command took 87 s in run r35, 76 s in run
r36 and 91 s in a repeat of ``make signoff`` at commit ``3bef1f6``, against
the 40 s that the command advises for the gate-level and mutation checks. The
random-tag run (``random_even``, a window of 100,000 cycles) was taken to be
the main cost. Run r43 profiled the bench built as the sign-off command
builds it, at commit ``7ec5f47``, and ran each of its binaries alone, one
after another on one core.

1 Profile
---------

The profile (perf) put 48.6% of the samples of ``random_even`` and 47.5% of
those of ``workload`` in one function of the reference model,
``fence_waits``. For every fenced operation it searched all 2,048 tags and,
for each busy one, walked that QP's list from its head. The design's own
evaluation took nearly all the rest, and the bench's per-cycle work (the
scoreboard, the checks and the messages, which are built only on a failure)
took about 0.7%.

2 Fix
-----

Epochs never fall along a QP's list, so the first operation of each QP that
is not ready decides whether a fence waits for that QP. ``fence_waits`` now
walks each QP's list once (commit ``0e9994d``). Every busy operation is on
its QP's list, so the answer is the same, and the 12 runs printed the same
logs as before but for the simulator's timing lines. No check changed.

The run times are listed below.

=============================  ==========  ==========
Runs                           Before      After
=============================  ==========  ==========
random_even                    28.3 s      14.4 s
workload                       3.6 s       1.9 s
peak, pick_order, held_evict   1.3 s       0.8 s
The other nine runs            15.0 s      14.5 s
All 12 runs                    48.2 s      31.6 s
=============================  ==========  ==========

The totals depend on the machine's load: before the fix the sign-off bench
check read 46 s here, where r35 read 87 s. After it the check printed no
note on its run time, which it prints only over 40 s.

3 Window
--------

Over seeds 1 to 9 the random-tag figure reads 838, 836, 839, 839, 841, 840,
837, 837 and 837 per 1,000 cycles, a spread of 0.6%, judged against 800. The
first 50,000 cycles of the same runs spread by 1.03% and the first 70,000 by
0.94%, and a window of 30,000 by 1.7%. A shorter window would save 4 to 7 s
and leave less than the 1% margin, so the window stays at 100,000 cycles.

The sign-off command's bench, coverage and mutation checks passed on the new
bench, with the figures of r35 (878, 838, 1,000 and 8), coverage of 99.14%
of lines and 99.20% of branches, and 29 of 30 and 20 of 20 mutants caught.

4 Not checked
-------------

A build that runs the old and the new ``fence_waits`` side by side on every
call did not finish its compilation, so the equal answers rest on the
argument above, the equal logs and the equal mutant results.
