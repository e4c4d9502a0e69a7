.. ---------------------------------------------------------------------------
.. r16_views.rst    released views of run r16 at a two-port parent
.. ---------------------------------------------------------------------------

==============================================
Run r19: released views of run r16 at a parent
==============================================

The abstract and the two timing models were written from the final layout of
run r16 (final DEF ``637df3395aa262a2``) by ``make handoff`` and copied to
``views/`` by ``make views``. The layout stages were taken from the build of
run r16 as they were. Their content stamps equalled those of the checkout, so
make redid no stage and ran only the hand-off sessions, one corner each, in
under two minutes. ``signoff run signoff/rdma_retire.toml --only rebuilt``
then passed its 3 items, with no input other than the views just built.

``make check-views`` times the block flat on its routed database and the
hand-off SPEF at each corner, then reads the released views into a parent of
two instances, one for each NIC port, with the port budgets of the Design
Specification (section 6.2) as the parent's constraints and the boundary
environment of the block's own constraints (a ``BUFx2_ASAP7_75t_L`` on every
input, the clocks included, and 5 fF on every port). Each port's setup and
hold slack at the parent must lie within 1% or 0.5 ps of the block's.

Cause and fix
-------------

The first comparison failed on 2,158 of 2,260 port slacks, with the parent
up to 46.8 ps more optimistic than the block::

   check_views: FAIL, port0/ts_time[7] hold: block 34.94 ps, parent 47.33 ps
   check_views: slow setup worst port slack, block   169.68 ps, parent   209.55 ps
   check_views: 2260 port slacks compared, largest difference 46.76 ps

The parent had added the mean clock arrival of the reference register of the
budgets (352.9 ps at SS) to its port delays. The block's timing applies the 5%
derate of the constraints to that register's clock path, so an input launches
from its late arrival for setup and from its early arrival for hold (377.3 and
328.4 ps at SS), which cost the block 26 ps on every clk input. The parent now
adds the late arrival to its maximum input delays and the early one to its
minimum, and the reverse at the outputs.

The outputs then still differed by up to 21 ps, for two reasons. The flat
timing credits the clock path that an output's register shares with the
reference register, and a parent cannot see that register. The credit is
16.5 ps at SS and 10.0 ps at FF on most outputs, and 24.8 and 26.1 to 29.8 ps
on those of the ACK coalescer, which holds the reference register.
The models' clock-to-output arcs also carry no derate, while their setup and
hold checks carry the block's own. The block's port slacks are therefore read
a second time without the credit, and the parent derates the block's cell like
its own cells. Every port then agrees::

   check_views: abstract 339.714 x 172.260 um, 861 signal pins, supplies VDD VSS, obstructions on LVTN LVTP M1 M2 M3 M4 M5 M6 M7 M8 M9 SLVTN SLVTP
   check_views: slow corner, clk arrival 328.4 to 377.3 ps, tsclk 140.2 to 161.4 ps
   check_views: 2260 port slacks compared, largest difference 0.51 ps
   check_views: PASS
   check_views: fast corner, clk arrival 200.1 to 229.8 ps, tsclk 81.2 to 93.2 ps
   check_views: 2260 port slacks compared, largest difference 0.30 ps
   check_views: PASS

===============================  ==============  ==============
Comparison                       First           Final
===============================  ==============  ==============
Port slacks outside the bound    2,158 of 2,260  0 of 2,260
Largest difference, SS           46.76 ps        0.51 ps
Largest difference, FF           not run         0.30 ps
===============================  ==============  ==============

Worst port slacks
-----------------

The worst port slacks of the block and of the parent are listed below, in ps.
The block's figure with the credit is the one that sign-off's port budgets
read.

======  =====  ===================  ==============  ========  ================
Corner  Check  Block, with credit   Block, without  Parent    Port
======  =====  ===================  ==============  ========  ================
SS      setup  +169.68              +153.19         +152.77   ``cpl_ready``
SS      hold   +29.65               +29.65          +29.69    ``req_data[77]``
FF      setup  +346.35              +346.35         +346.36   ``rst_n``
FF      hold   +11.48               +6.14           +6.07     ``dma_data[97]``
======  =====  ===================  ==============  ========  ================

At FF the worst hold with the credit is at ``req_data[222]``, and without it at
``dma_data[97]``. The FF model's clock-to-output is that of the fast corner. Its
arc from ``clk`` to ``dma_data[3]`` starts at 238.9 ps, against 405.1 ps in the
SS model, and the FF parent gives every output's slack of the FF block within
0.30 ps.

Abstract
--------

The abstract has the die outline, every signal pin on its edge and layer of
the pin plan, VDD and VSS on M9 only, and obstructions on M1 to M9 (and on the
implant layers). Placed twice at the parent, every pin had access (28,036
access points). The writer's other mode, which obstructs each used layer over
the whole die, left 860 of the 861 signal pins with no access, so the abstract
keeps an obstruction for each shape.

Faults
------

``make check-views-fault`` passes when the check fails on three faulty views:
the SS model without the setup arc of ``req_valid``, the abstract without its
VDD pin, and the abstract with M3 to M8 obstructed over the die::

   check_views: FAIL, port0/req_valid setup: block 223.67 ps, parent untimed (arc missing)
   check_views: FAIL, no supply pin VDD
   check_views: FAIL, pins without access at the parent
   check-views-fault: all three faulty views fail

Not checked
-----------

* The parent was timed by the router's timer only, with ideal wires, and
  was not routed. The joining of its grid to the M9 straps, which the M9
  obstruction covers, was not tried.
* The kit's extraction rules have one corner, so the SS and FF SPEF hold the
  same parasitics.
* The hand-off sessions apply the 5% derate of the constraints. Without it the
  worst setup slack at SS reads +87.5 ps in place of +21.2 ps. The pending row
  ``ocv_derate`` says that the router's timer changed no slack under the derate
  in run r09, which this does not bear out, and it was not looked into further.
* The layout of run r16 is not signed off, so these views are not released
  views of a signed-off block.
* The inherited set-up that followed (commit ``a7fcecf`` and after) moved the
  stage margins into a file of their own and gave the kit files and the RC
  table their notes. Every stage stamp changed with it, so a plain
  ``make handoff`` on this build would redo the layout from synthesis. The
  hand-off was therefore run again without remaking the layout::

     make handoff -o build/flow/final/rdma_retire.gds -o build/flow/kit/kit.mk

  It wrote views equal to the committed ones byte for byte, the rebuilt check
  passed, and ``make check-views`` and ``make check-views-fault`` gave the
  lines above again. Whether a rebuilt layout equals that of run r16 was not
  checked.
