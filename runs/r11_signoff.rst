.. ---------------------------------------------------------------------------
.. r11_signoff.rst    full sign-off run of the final layout
.. ---------------------------------------------------------------------------

==========================================
Run r11: full sign-off of the final layout
==========================================

Run r11 is the full sign-off run of the final layout of run r10: the frozen RTL
of ``d322ab1``, the flow of ``bfcd19b`` and the testbench of ``e47a1c3``. It was
started on a tree equal to commit ``30828c0``, with the command below, at four
jobs::

   signoff run signoff/rdma_retire.toml -j 4 --record --out build/signoff/full

The files that it judged have these SHA-256 sums (first 16 digits).

====================================  ================
File                                  SHA-256
====================================  ================
``build/flow/synth/rdma_retire.v``    5a0030d4839d65e3
``build/flow/final/rdma_retire.def``  7563e5c6be7d6528
``build/flow/final/rdma_retire.gds``  4b00fe7b3fa03673
====================================  ================

The run ended in ``SIGNOFF PASS`` after 2 h 58 min, with a peak of 18.8 GB in
its main process. Its lines are listed below in the order in which the checks
ended::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 74 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 117 s
   PASS  design       14 of 14 items passed, 183 s
   PASS  placement    4 of 4 items passed, 272 s
   PASS  equiv        6 of 6 items passed, 482 s
   PASS  crossings    6 of 6 items passed, 840 s
   PASS  grid         7 of 7 items passed, 1006 s
   PASS  bench        16 of 16 items passed, 2212 s
   PASS  coverage     3 of 3 items passed, 3433 s
   PASS  electrical   13 of 13 items passed, 3597 s
   PASS  parasitics   3 of 3 items passed, 3614 s
   PASS  slack        36 of 36 items passed, 3628 s
   PASS  corners      11 of 11 items passed, 3628 s
   PASS  macros       11 of 11 items passed, 3678 s
   PASS  power        4 of 4 items passed, 3948 s
   PASS  rtl          7 of 7 items passed, 4116 s
   PASS  ir           2 of 2 items passed, 4742 s
   PASS  gatesim      24 of 24 items passed, 4965 s
   PASS  lvs          7 of 7 items passed, 6679 s
   PASS  exceptions   3 of 3 items passed, 7168 s
   PASS  constrained  19 of 19 items passed, 7169 s
   PASS  clocks       16 of 16 items passed, 7177 s
   PASS  sdc          23 of 23 items passed, 7178 s
   PASS  drc          3 of 3 items passed, 7414 s
   PASS  routing      6 of 6 items passed, 10324 s
   PASS  mutants      2 of 2 items passed, 10662 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rdma_retire: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures
-------

The run wrote the figures below to ``runs/signoff.csv``, which replace those of
run r08.

============================  ==============  ==============
Figure                        r08             r11
============================  ==============  ==============
Setup slack, func at SS       -8.3 ps         +38.8 ps
Hold slack                    +5.5 ps         +4.9 ps
Power at the workload         99.7 mW         99.8 mW
Cell area                     22,004 um2      22,035 um2
Wire length                   1.438 m         1.443 m
Synthesized cells             118,065         118,065
Die area                      58,519 um2      58,519 um2
Sustained retire rate         830             830
Peak retire rate              1,000           1,000
DMA command after completion  8 cycles        8 cycles
============================  ==============  ==============

The notes that the run printed state what it left to estimates or did not
judge:

* The SRAM macros have a typical timing view only, so paths through them are
  estimates, and their power is what ``power.macro_mw`` states.
* Activity for power comes from a run without cell delays, so glitch power is
  left out. The static drop is judged with ideal supplies on the 293 M9 pin
  shapes of each rail.
* The DRC deck ran on 123 of the die's 612 windows, drawn by the run's seed.
  262,222 markers fall in 16 rules that stock blocks also break and are not
  judged.
* LVS traced the GDS's metal and vias to the cells' pins, since the kit has no
  LVS deck, with the macros as black boxes.
* Equivalence was compared with ``scan_en`` at 0, without the 16 scan outputs.
* The static drop is 0.168% on VDD (1.17 mV, at ROB bank 3's SRAM) and 0.178%
  on VSS (1.25 mV, at the clock root buffer).
* The mutation check caught 26 of 30 mutants over all modules and 18 of 20 in
  control logic. The survivors are listed below.

Project checks on the same layout
---------------------------------

The project's own checks on the layout of r10 are recorded in runs r08 and
r10. The RC correlation was run again after its extraction took the cuts'
resistance, as sign-off's does (commit ``563eb22``): the mean error rose from
3.27% to 4.21% (estimates 3.25% fast on average) and the worst from 7.12% to
7.44%, both within 5% and 10%. The hand-off views were written from the same
layout, one corner a session, with the same extraction. The sessions read
these worst slacks.

=======  ===========  ===========
Corner   Setup        Hold
=======  ===========  ===========
Slow     +21.3 ps     +12.1 ps
Fast     +310.1 ps    +1.7 ps
=======  ===========  ===========

Hold at the fast corner is +1.7 ps in the hand-off view and +4.9 ps at
sign-off, below the 10 ps that the flow keeps for flat timing at the NIC top.

Surviving mutants
-----------------

The mutation check left the mutants below alive, as it describes them::

   survivor 1 (all): rtl/clock_gate.sv:12: u_rob_banks.g_bank[0].g_entry[0].u_gate_entry.clk inverted at pin CLK of u_request_intake.g_tail[53].u_gate_row.u_cell
   survivor 8 (all): rtl/atomic_buffer.sv:248: u_atomic_buffer.word1_unc_q stuck at 0
   survivor 19 (all): rtl/sync_cell.sv:15: u_time_base.u_sync_request.stage1_q inverted
   survivor 21 (all): rtl/rob_status.sv:264: bit 3 of the value after 'newest_group_q <= '0;' inverted, in the logic of u_rob_status.newest_group_q (Yosys's $mux, pin Y, bit 3 of 6)
   survivor 97 (control): rtl/ordering_engine.sv:274: u_ordering_engine.pick_bank[0] stuck at 0 as the condition of 'write_back_pending[pick_bank]', in the logic of u_ordering_engine.pick_blocked (Yosys's $bmux, pin S, bit 0 of 3)
   survivor 108 (control): rtl/rob_banks.sv:500: 'flight_row[b] == query_row' stuck at 1, in the logic of u_ordering_engine.query_in_flight

No test was added for them. The reasons below come from reading the RTL
against both specifications, and for mutants 19, 97 and 108 from running
mutated copies of the RTL in the simulator (the time base alone for 19, the
workload and random-tag runs at seeds 1 to 5 for 97 and 108). The bench may not reach inside the block,
so a mutant that no port shows stays alive.

========  ==========================================================================
Mutant    Reason
========  ==========================================================================
1         Row 53 of the tail table is written half a cycle early, with the same
          enable and data. Its one reader samples it on the next rising edge and
          already bypasses that cycle's write and clear, so it reads the same
          value. Not seen at the ports (judged from the RTL, not simulated).
8         The flag matters only when both words of one atomic-buffer read report
          an error. Injection corrupts one memory a write, both words of a slot
          are written together, and forwarded reads report no error, so that
          case cannot arise. Not seen at the ports (judged from the RTL).
19        The time snapshot handshake still works, faster: 13 snapshots in 20
          tsclk cycles in place of 6 or 7, with the time valid, never going back
          and at most 19 ns late, and the reset_ts run passes. What is lost is the guarantee that the held
          time is stable when clk samples it, which no simulation shows. The
          crossing check judges that structure.
21        The reset value of the newest group is never read: the first accepted
          tag overwrites it on the edge at which any slot can first be ready.
          Not seen at the ports (judged from the RTL).
97        A pick may be read from an odd bank that holds a link write-back, which
          implementation rule 14 of the specification forbids. Only the cycles
          change: at seeds 1 to 5 the figures lie within the spread of the RTL's
          own (workload 834 to 848, random tags 782 to 820), and no port limit
          binds them.
108       A retire is replayed when another row of its bank has a link update in
          flight. Only the cycles change, as for mutant 97 (workload 809 to 832,
          random tags 808 to 838 at seeds 1 to 5). The directed tests of commit
          ``4b632ff`` had been seen to fail on mutant 108, but not in this run.
========  ==========================================================================

The same runs of the RTL at seeds 1 to 5 gave 830 to 849 on the workload and
777 to 818 with random tags; the random-tag figure falls under 800 at seed 3,
which the README lists as open.
