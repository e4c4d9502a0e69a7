.. ---------------------------------------------------------------------------
.. r23_constraint_audit.rst    why the constraint audit outran its time-out
.. ---------------------------------------------------------------------------

===================================================
Run r23: the constraint audit on the final layout
===================================================

The sign-off checks sdc, exceptions, constrained and clocks share one audit
of the constraints, a session a mode at SS. On the final layout of run r16 it
was stopped at the command's one-hour time-out twice, in the full run r16 and
alone in run r18, while it had ended within the hour on the layout of run r10
(run r11). Run r23 found where the time goes and repeated the four checks on
the same build.

Where the sessions were stopped
-------------------------------

Each session writes what it has traced to ``audit.tsv`` as it goes. At the
time-out of run r18 both sessions were still in the census of the ports, which
traces the paths of each port alone, first without the exceptions and then
with them. Neither had stalled on one port.

=======  ===============================  ===================  ====================
Mode     Census lines written             Ports, first pass    Ports, second pass
=======  ===============================  ===================  ====================
func     55,346 data pins, 51 starts      565 of 565           420 of 565
shift    83,040 data pins, 28,406 starts  567 of 567           299 of 567
=======  ===============================  ===================  ====================

The 28,406 start lines of the shift session are the paths from ``scan_en``,
which carries an input delay on tsclk too, to the scan flops of clk. From the
file times, the port census ran at about 2.8 s a port in func (46 minutes for
985 port passes after the constraints were written), after 13 minutes of
loading, extraction and census of the clocks. Both passes together need about
55 minutes, and the whole session about 70.

What was tried
--------------

The closing notes of the sign-off command warn that a port search never ends
where an input gates the clock ahead of the port delays' reference pin. On
r16 the reference register that ``at_mean_arrival`` chose is
``u_request_intake.g_tail[280].tag_q[3]``, which sits behind the tail table's
row clock gate, and the request inputs reach that gate's enable. Probe
sessions on the r16 database (the kit's SS Liberty, the sign-off SPEF, the
committed constraints) timed ``find_timing_paths -path_delay min_max -from``
a port with and without the reference pin.

=======================  ======================  ======================
Probe                    With reference pin      Without (mean as a
                                                 number)
=======================  ======================  ======================
func, five ports         2.3 to 2.6 s a port     0.5 to 0.7 s a port
shift, eight ports       2.5 to 3.8 s a port     2.2 to 4.1 s a port
=======================  ======================  ======================

Commit ``0b83c1a`` then gave the port delays the mean arrival as a number
wherever one corner is loaded, which sign-off allows (``mean_clock_arrival``).
The four checks were started again on the r16 build with it. The audit wrote
its constraints without a reference pin, but its func census still ran at
about 2.8 s a port (508 first-pass ports after 24 minutes), as in run r18, so
the run was stopped at 40 minutes and the change was taken back (commit
``7a9c45a``). The probes ran while the machine was loaded to 13 to 38 jobs on
15 cores, and the func figure without the reference pin was not repeated in
the audit itself. The reason for the gap between the probe and the audit was
not found. The numeric mean also moved the budgets' reference from the
register's early and late arrival to their midpoint, which raised hold at the
ports at FF from +6.1 to +18.4 ps in the check of the released views.

Cause and fix
-------------

The audit does not hang. It traces 565 ports one by one, twice, at about
2.8 s each on a layout of 135,000 instances with parasitics, and so needs
about 70 minutes against a one-hour time-out. The r10 layout had ended
within it. The r16 layout differs from it by the 2,166 delay cells that the
hold ECO of run r15 put at register inputs, and how much of the longer census
comes from them was not measured. The command's
``patience`` multiplies its time-outs for a large design, so
``signoff/rdma_retire.toml`` sets it to 2 with this reason beside it
(commit ``a0025fa``).

Result
------

The four checks were then run alone on the same r16 build with patience 2
(commit ``a0025fa``), beside other runs on the machine::

   signoff run signoff/rdma_retire.toml --only sdc,exceptions,constrained,clocks -j 4

   PASS  exceptions   3 of 3 items passed, 5993 s
   PASS  constrained  19 of 19 items passed, 5996 s
   PASS  clocks       16 of 16 items passed, 5997 s
   PASS  sdc          23 of 23 items passed, 5998 s

The audit sessions began 36 minutes into the run, after the timing sessions,
and took about 64 minutes, within the doubled time-out. The ``constraint_audit``
row leaves ``signoff/pending``. The audit of the final layout of the new RTL is
part of the closing candidate's record.
