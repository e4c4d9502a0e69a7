.. ---------------------------------------------------------------------------
.. r06_first_route.rst    first clock tree and routing of the design
.. ---------------------------------------------------------------------------

======================================
Run r06: first clock tree and routing
======================================

Run r06 took the RTL of commit ``4aacd4d`` (placed as in r04, -88.9 ps) through
the stages after placement for the first time on the full design. It was stopped
in detailed routing and never reached fill or GDS. It decided three changes to
the flow, which are in commits ``4c96b94`` and ``2de9c24``.

Clock tree
----------

The first attempt stopped where the stage moves the clock gates between tree
nets::

   Error: cts.tcl, 202 no rising clk arrival at u_time_base.held_time_q[10]$_DFF_P_/CLK

The gate measured there belongs to tsclk. With the gates of tsclk left out, the
move of 661 clk gates was judged on each gate's own branch and its two nets.
It accepted 74 moves, but the added load on the upper nets delayed whole
subtrees::

   cts: before moves, 672 sinks, 73 more than 10 ps off, worst 37.1 ps
   cts: 74 sinks moved to other tree nets
   cts: after moves, 672 sinks, 473 more than 10 ps off, worst 52.5 ps

The gates now stay where the tree builder puts them and only the twelve SRAM
clock buffers may move, judged on every sink. The tree has 1,076 buffers on clk
and 10 on tsclk, and the registers of clk see 364 ps of insertion delay on
average, over the 300 ps that the stage margins of the specification assume.

Global and detailed routing
---------------------------

Global routing repaired setup from -104.9 ps to -33.7 ps (TNS -62 ps) and added
803 hold cells. The hold mending first stopped on a scan enable pin, which mode
func does not time for setup (``STA-2200``); it now reads setup over every
scene. The routes overflowed on 482 gcell edges::

   Total          6874215       2259188           32.86%             3 /  3 / 482
   [INFO GRT-9011] Tightest area (69.5, 120.8) (71.8, 123.1) um: 113% of what
   detailed routing can fill; 1.6% of the die is above 100%.

Detailed routing fell from 44,508 violations to about 500 by the tenth iteration
and then stayed between 400 and 820 up to the 32nd, where the run was stopped.
Every violation of the report lay inside x 40 to 80 um and y 100 to 140 um. The
placed cells there are ROB status logic (the ready and picker trees over 2,048
slots), 3,601 instances at 54% density, which the placer had packed into one
round cluster west of the middle. The density is ordinary, so the demand comes
from the wiring of that logic. Global placement is now routability-driven,
which swells cells by their routing demand.

============================  ============================
Figure                        r06
============================  ============================
Setup WNS after the tree      -45.6 ps (TNS -3.65 ns)
Setup WNS after global route  -33.7 ps (TNS -0.06 ns)
Hold WNS after global route   +9.0 ps at FF
Overflow                      482 gcell edges
Detailed route violations     822 at iteration 32, stopped
============================  ============================

Fill, the ECO stage, the GDS and every sign-off check were not reached in this
run.
