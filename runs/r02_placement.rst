.. ---------------------------------------------------------------------------
.. r02_placement.rst    placement after the buffer-slot fix
.. ---------------------------------------------------------------------------

===================================================
Run r02: placement after the buffer-slot search fix
===================================================

The RTL of commit ``7b4a76a`` was synthesized and placed with ``make place``,
then checked with ``make check-floorplan check-cells check-power figure``. It
is the first run on a committed RTL. It confirmed the buffer-slot fix of run r01
and showed the next paths and a power grid that is too weak for the placed
design.

The figures before and after the fix are listed below.

=======================  =================  =================
Figure                   r01                r02
=======================  =================  =================
Synthesized cells        99,576             104,459
Registers                26,190             26,190
SLVT share, placed       9.8%               11.3%
Utilization, placed      54.9%              56.0%
Setup WNS (func, SS)     -900.4 ps          -150.7 ps
Setup TNS                -593.6 ns          -95.2 ns
Static IR drop, VDD      not run            3.86% (limit 2%)
Static IR drop, VSS      not run            2.51% (limit 2%)
=======================  =================  =================

Synthesis no longer relaxes the clock for one far path, so it maps the rest
for the real period, which costs about 5,000 cells and moves SLVT up. The scan
chains hold 1,698 or 1,699 flops on each of chains 0 to 14 and 53 on chain 15,
and the floorplan check passes.

The worst endpoints at placement were these.

.. code-block:: text

   u_ordering_engine.p1_forward_codeword_q[13]  (from u_rob_banks.g_bank[7].u_sram.u_macro)  -150.71
   u_rob_banks.g_bank[0].u_sram.u_macro/wd_in[44]  (from u_rob_banks.g_bank[7].u_sram.u_macro)  -148.64

Both start at the raw word of a ROB bank. In the first, the walk's decision to
continue selects the tag whose pending writes are compared for forwarding, so
the compare and the codeword mux follow the decision. In the second, the
decision also reaches a macro's write data through the bank arbitration, though
a read cycle ignores the write data. The fixes move both compares and muxes
ahead of the decision, which then selects between ready results.

The IR check read 117 mW for the placed block, more than the 75 mW of the
specification's estimate, and the M9-only strap grid drops 24.3 mV on VDD.
The grid is to be strengthened with straps on M8 as well.
