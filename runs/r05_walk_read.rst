.. ---------------------------------------------------------------------------
.. r05_walk_read.rst    walk read ahead of the ready look-up, placed
.. ---------------------------------------------------------------------------

==================================================
Run r05: walk read ahead of the ready look-up
==================================================

Run r04 left two path families at placement. The walk's decision arrived at
about 840 ps and then selected the address, chip enable and write enable of
every ROB bank, with about 100 ps of repeaters to banks 6 and 7. The injection
mode returned to 0 in the cycle of the injected write and so followed the same
decision.

Commit ``e1564f5`` sends the read of the walk's next slot before the busy and
done look-up of that slot completes. The read goes out whenever the word in P1
has a link, its context is at hand and it does not stop the walk, and the
look-up only selects which read P1 takes. The pick is read beside it in another
bank and dropped if the walk goes. It waits a cycle when it needs the bank of
the walk's read, or a bank holding a link write-back. Commit ``94337f6`` reports
every injected write a cycle later and masks the mode to 0 in that cycle, so the
mode, the memories and a read of INJECT behave as before.

The RTL of ``94337f6`` was placed with ``make place check-cells
check-floorplan``. The figures are listed below, with setup at SS in mode func.

=======================  ====================  ====================
Figure                   r04 (``4aacd4d``)     r05 (``94337f6``)
=======================  ====================  ====================
Setup WNS                -88.9 ps              +87.1 ps
Setup TNS                -13.0 ns              0.0 ns
Synthesized cells        107,665               109,293
Design area              29,705 um2            30,004 um2
SLVT share, placed       8.54%                 17.55%
Floorplan check          pass                  pass
=======================  ====================  ====================

The worst endpoints before and after are listed below.

=====  ===============================================  ======  ===============================================  ======
Rank   r04                                              Slack   r05                                              Slack
=====  ===============================================  ======  ===============================================  ======
1      ``u_config_regs.inject_mode_q[0]``               -88.9   ``g_bank[4].wb_codeword_q[61]``                  +87.1
2      ``u_config_regs.inject_mode_q[1]``               -88.8   ``u_ack_coalescer.response_q[68]``               +95.1
3      ``g_bank[7]`` ``addr_in[5]``                     -88.5   ``g_bank[4].wb_codeword_q[63]``                  +97.1
4      ``g_bank[7]`` ``addr_in[6]``                     -88.1   ``g_bank[3].wb_codeword_q[59]``                  +99.2
5      ``g_bank[7]`` ``addr_in[0]``                     -78.2   ``u_qp_context`` macro 1 ``wd_in[60]``           +101.8
=====  ===============================================  ======  ===============================================  ======

The macro pins of the ROB banks keep about 110 ps, and the walk's decision now
ends at the P1 registers and the read-bank register with about 130 ps. The
placement repair works to its 80 ps margin, which raises the SLVT share.

The bench at seed 1 gives 796 retires per 1,000 cycles (792 before), 801 for
random_even (813 before), a peak of 1,000 and a DMA command 8 cycles after the
completion. These figures move by about 15 either way with any change to the
cycle behaviour, so the two workloads were also run at seeds 1 to 16 in the
simulator. The means are 797.8 for the workload (797.8 before) and 781.2 for
random_even (789.1 before), a loss within about 1.5 standard errors.

The reset_ts run fails at seed 1. Its injected bit is taken by the link
write-back of an operation accepted before the INJECT write, which the test does
not wait for. The same run fails before this change at 4 of seeds 1 to 16 and
after it at 7 of them. Hold, the clock tree and the IR drop were not run.
