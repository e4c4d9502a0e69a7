.. ---------------------------------------------------------------------------
.. r04_walk_timing.rst    walk and bank-port timing at placement
.. ---------------------------------------------------------------------------

=========================================
Run r04: walk and bank-port timing
=========================================

Run r02 left two path families from the raw word of a ROB bank: to the
forwarded codeword of the next read, and to a macro's write data. Six placement
runs on working copies between commits ``1090a97`` and ``092a544`` tried the
fixes, and run r04 placed the committed result. The trial runs are not
repeatable from a commit, and their figures are given for the decision they
supported.

The runs are listed below, with setup at SS in mode func.

=====  ==========================================  ========  ========  ==========
Run    RTL change                                  WNS (ps)  TNS (ns)  Violations
=====  ==========================================  ========  ========  ==========
r02    commit 7b4a76a                              -150.7    -95.2     4,772
t1     forwarding compare for walk and pick tags   -55.1     -27.5     1,442
       in parallel; bank write data free of the
       arbitration
t2     head bit cleared on offer and restored;     -61.6     -3.9      164
       bank registers loaded on request
t3     pick request without the context-miss       -7.5      -0.05     --
       stall (rejected, random_even 774)
t4     bank held only in the miss cycle            -56.7     -4.4      --
       (rejected, random_even 774)
t5     t2 with known one-hot selects after reset   -64.7     -4.9      247
t6     t5 with the restore out of the picker's     -88.9     -13.0     283
       first stage
=====  ==========================================  ========  ========  ==========

The two families of r02 are gone from every report after t1. What remains is
the walk's decision, which arrives at about 840 ps, followed by the bank
selection and about 100 ps of repeaters out to the macros at the east end of
the row (banks 6 and 7): the address, chip enable and write enable pins of the
macros, and the forwarded codeword. Runs t2, t5 and t6 move the worst pin path
between -47 and -88 ps without a structural change on it, so single runs do not
rank them. Runs t3 and t4 show that the one-cycle stall of P1 on a context miss
sits on this path, and that removing it closes timing but costs the random-tag
workload 26 retires per 1,000 cycles, below the goal.

The next step is to register the walk's bank selection one cycle ahead, for
example by predicting the successor's bank from the raw link's low bits before
the ready look-up completes, so that only the row address follows the decision.

The committed RTL (``092a544``) was placed again in run r04 with ``make place
check-floorplan check-cells check-power figure``, which repeated t6 exactly. Its
other figures are listed below.

=======================  ==============================
Figure                   r04
=======================  ==============================
Synthesized cells        107,665 (25,619 registers)
Placed cells             121,992 with taps and buffers
SLVT share, placed       8.54%
Utilization, placed      56.7%
Static IR drop           0.79% VDD, 0.87% VSS
Worst endpoints          ``u_config_regs.inject_mode_q[0]`` -88.9,
                         ``g_bank[7]`` ``addr_in[5]`` -88.5,
                         ``g_bank[3]`` ``we_in`` -77.4
=======================  ==============================

The first endpoint is the injection mode, which returns to 0 in the cycle of
the injected write and so follows the bank's write decision. Registering that
return needs a guard in the bank against a second injected write, and is left
for the next change.
