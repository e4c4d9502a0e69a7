.. ---------------------------------------------------------------------------
.. integration.rst    integration notes for the NIC top
.. ---------------------------------------------------------------------------

=================================
rdma_retire: Integration Notes
=================================

1 Block
=======

``rdma_retire`` is a hardened block with one instance for each 800G port of the
NIC. It sits between the transport engine, which sends it request descriptors
and takes its ACK stream, and the DMA engine, which returns host write
completions and takes its flush and commit commands. Its ports, formats and
rules are given in the Interface Specification, and its design, floorplan and
budgets in the Design Specification.

2 Transport engine and DMA engine
=================================

The block relies on the rules below, which the transport engine and the DMA
engine must keep. Each is given in full in the section of the Interface
Specification named beside it.

=========  =====================================================================
Section    Rule
=========  =====================================================================
11         The transport engine sends the operations of a QP in PSN order.
4          A WRITE's host write is started only after its descriptor has
           transferred.
3.1        A tag is reused only from the cycle after the ACK, DRAINED or REJECT
           descriptor that frees it has transferred.
10         After ``rst_n``, CONTROL.ops_enable is set only once the DMA engine
           has returned every completion that it owed from before the reset.
=========  =====================================================================

The DMA engine returns one completion for each host write, flush read and commit
write, in any order, each with its tag. It takes commands and returns
completions independently of each other. The request and completion streams of
the block can wait on its ACK stream (for a configuration response or a
CPL_ERROR descriptor), so the transport engine takes ACK descriptors without
waiting for the block to take a request. A held ``dma_ready`` or ``ack_ready``
only stalls retirement.

3 Clocks, resets and test
=========================

3.1 Clocks
----------

The block takes two clocks, each with one tree inside. Their pins are listed
below.

==========  ====  =====  ==================================================
Pin         Edge  Layer  Source
==========  ====  =====  ==================================================
``clk``     west  M4     the NIC core clock, 875 MHz
``tsclk``   east  M4     the clock of the NIC time counter, 156.25 MHz
==========  ====  =====  ==================================================

``tsclk`` must be the clock that launches ``ts_time``. Where the time counter
runs on a divided clock, the block gets that divided clock, or its phase, at the
boundary.

The trees of the final layout (run r51, commit ``849e8c1``) are listed below,
timed on the extraction with the cuts' resistance. Insertion delay counts to
the registers and SRAMs from the clock edge at the input of the
``BUFx2_ASAP7_75t_L`` that the constraints put on every input pin, clocks
included, whose own delay is about 20 ps at SS. Port spread is the largest
distance of a port register from the mean arrival.

=======  ======  =====  ==========  ==========  ==========  =========  ===========
Clock    Corner  Sinks  Mean (ps)   Least (ps)  Most (ps)   Skew (ps)  Port spread
                                                                       (ps)
=======  ======  =====  ==========  ==========  ==========  =========  ===========
clk      SS      28011  279.9       264.4       291.7       27.3       11.4
clk      FF      28011  186.9       171.7       204.4       32.7       9.7
tsclk    SS      53     151.6       150.4       156.0       5.6        4.3
tsclk    FF      53     88.1        86.4        90.1        3.7        2.0
=======  ======  =====  ==========  ==========  ==========  =========  ===========

The insertion delay and skew of clk meet the 300 ps and 50 ps of the Design
Specification, section 6.4, with 8.3 ps and 22.7 ps to spare at SS. The NIC
top balances its own registers against the mean arrival.

The top must meet the external delays of every port, which are the sign-off
limits of the block and are listed with what they leave inside in the Design
Specification, section 6.2. Each input is driven as by a ``BUFx2_ASAP7_75t_L``
and each output sees 5 fF. The budgets count from the clock's arrival at one
register of the block near the mean arrival, which the SDC procedures of the
sign-off command choose. With the 5% derate of the constraints that arrival has an
early and a late value, listed below for the final layout (run r51).

=======  ======  ==========  ==========  ==================================================
Clock    Corner  Early (ps)  Late (ps)   Register
=======  ======  ==========  ==========  ==================================================
clk      SS      258.8       301.0       ``u_rob_status.g_group[1].g_slot[12].head_bit_q``
clk      FF      171.7       202.1       ``u_request_intake.g_tail[324].tag_q[7]``
tsclk    SS      140.0       163.2       ``u_time_base.held_time_q[17]``
tsclk    FF      81.6        94.4        ``u_time_base.held_time_q[31]``
=======  ======  ==========  ==========  ==================================================

To time the ports against the budgets at the NIC top, the late arrival is added
to the maximum input delay and the early one to the minimum, and at an output
the early arrival is taken off the maximum output delay and the late one off
the minimum.

3.2 Resets and enable
---------------------

Both resets are synchronous, active low and registered at the pin. ``ts_rst_n``
is held low for at least one tsclk cycle, and ``rst_n`` for at least three clk
cycles. The longer ``rst_n`` is needed at power-up, because the clk side of the
time handshake has no reset and can otherwise take the power-up contents of the
held register as a valid NIC time. The sequence from power-up is listed below
(Interface Specification, section 10, and Design Specification, section 5.3).

====  ==========================================================================
Step  Action
====  ==========================================================================
1     Both clocks run, and ``rst_n`` and ``ts_rst_n`` are asserted together.
      ``ts_rst_n`` must be asserted at power-up even where only the clk domain
      is reset later, because the clk side of the time handshake takes its
      state from the tsclk side.
2     Both resets are released, in either order. A valid time snapshot
      reaches the clk side within four tsclk cycles of the release of
      ``ts_rst_n``, and snapshots that arrive while ``rst_n`` is low are
      dropped.
3     After ``rst_n`` is released, the QP context macros are initialized in
      256 clk cycles, during which ``req_ready`` and ``cpl_ready`` stay low
      and ``dma_valid`` and ``ack_valid`` stay low.
4     STATUS.init_done reads 1 and both ready outputs rise. The transport
      engine sets up its QPs with QP_SETUP.
5     Once the DMA engine has returned every completion that it owed from
      before the reset, the transport engine sets CONTROL.ops_enable with a
      CFG_WRITE.
6     The first operation is sent only after the response to that CFG_WRITE.
====  ==========================================================================

After that, either reset can be applied alone. A reset of ``rst_n`` alone is
followed by steps 3 to 6, and the tsclk domain is not disturbed. A reset of
``ts_rst_n`` alone leaves the clk domain working with its last time, and the
time base is valid again within four tsclk cycles.

3.3 Test
--------

The 16 scan chains have their inputs and outputs on the west edge. In functional
mode ``scan_en`` is held at 0. In shift mode both clocks run at 100 MHz.

4 Physical view
===============

4.1 Pins
--------

The outline is 339.714 x 172.260 um. Every signal pin is a 0.5 um shape at the
outline, on the layers and edges listed below for the final layout (run r51).
The north buses run west to east in the order of the transport engine's pins,
each from its valid pin through its data bits from bit 0 upward to its ready
pin. The positions are pin centres in um from the block's origin.

=====  ==========================================  ========  ====================
Edge   Pins                                        Layers    Span (um)
=====  ==========================================  ========  ====================
North  ``req_valid``, ``req_data``, ``req_ready``  M5, M7    x 49.260 to 123.280
North  ``dma_valid``, ``dma_data``, ``dma_ready``  M5, M7    x 129.564 to 203.600
North  ``cpl_valid``, ``cpl_data``, ``cpl_ready``  M5, M7    x 209.868 to 246.992
North  ``ack_valid``, ``ack_data``, ``ack_ready``  M5, M7    x 253.308 to 290.448
West   ``scan_in``, ``scan_out`` (chains 0 to 15)  M4, M6    y 6.876 to 168.396
West   ``scan_en``, ``clk``, ``rst_n``             M4, M6    y 82.668 to 91.344
East   ``ts_time``, with ``tsclk`` and             M4, M6    y 106.524 to 148.880
       ``ts_rst_n`` among its bits
=====  ==========================================  ========  ====================

On the north edge the pins alternate between M5 and M7 every 0.288 um, and the
pins of each chain stand beside the row band that the chain covers (Design
Specification, section 7.4).

4.2 Keep-outs
-------------

The block uses M1 to M7 for signals and M8 and M9 for power, and the top places
no cell and routes no wire inside the outline. The abstract obstructs M1 to M9
with the block's own shapes, merged, rather than with whole layers, because an
abstract with every used layer obstructed over the die left 860 of the 861
signal pins without access at the parent (run r19). The distance of the nearest
obstruction from the outline is listed below for each layer.

==========  ===================================================================
Layers      Nearest obstruction
==========  ===================================================================
M1          2.16 um from every edge (the core)
M2, M3      0.09 to 0.50 um, and 1.80 um on M2 at the north edge
M4 to M7    at the outline on the edges that carry their pins, 0.09 um or
            more elsewhere
M8, M9      0.76 um from every edge (the ring and the straps)
==========  ===================================================================

Placed twice side by side with 21.6 um between them, every pin of both
instances had access (run r19).

4.3 Power
---------

The power pins are the VDD and VSS straps on M9, 0.24 um wide with the straps
of each net every 1.152 um, across the full height of the block. The top lands
on each M9 strap at points no more than 50 um apart along its length, which is
what the grid of the block was sized for.

The static drop and the power of the final layout at sign-off are listed below
(run r51, at TT with every M9 pin shape held at the ideal supply). They rest on
the stated power of the SRAM macros and are estimates.

=============================  ====================================================
Figure                         Value
=============================  ====================================================
Power at the workload          103.1 mW
Static drop, VDD               0.66% (4.59 mV, at ROB bank 3's macro at x 99.1
                               um, y 23.3 um)
Static drop, VSS               0.65% (4.58 mV, at ROB bank 7's macro at x
                               257.1 um, y 22.9 um)
Left to the NIC top            1.34% of VDD and 1.35% of VSS
=============================  ====================================================

The drops of the levels add, so the chip's 2% on each rail is shared out. The
block takes its own drop from its M9 pins to its cells and macros, and leaves
the rest to the grid and package of the NIC top, whose share must cover the
drop along each strap between its landing points.

5 Hand-off views
================

``make handoff`` builds the views below from the final layout into
``build/handoff/``. The abstract and the two timing models are also the
released views in ``views/``, each with a header that names its source and the
leading digits of the final DEF's SHA-256 sum. ``make views`` copies them there
from a new layout, and sign-off's rebuilt check holds the committed views equal
to those just built.

=================  =====================================  ==============================
View               File                                   Contents
=================  =====================================  ==============================
Layout             ``rdma_retire.gds``                    routed block, cells and macros
                                                          merged
Abstract           ``rdma_retire.lef``                    outline, pins, M1 to M9
                                                          obstructions, M9 supply pins
Timing model       ``rdma_retire_slow.lib``,              one view a corner (SS and FF),
                   ``rdma_retire_fast.lib``               port to register arcs
Netlist            ``rdma_retire.v``                      routed netlist with scan
Parasitics         ``rdma_retire_slow.spef``,             extracted with the cuts'
                   ``rdma_retire_fast.spef``              resistance
Constraints        ``rdma_retire_func.sdc``,              the constraints of the block
                   ``rdma_retire_shift.sdc``
=================  =====================================  ==============================

Each timing model is written with one corner loaded and from constraints
without the driving cell, so that the fast view carries no slow clock-to-output
and the clock pin's driver is not counted twice. Every port ends at a register,
so no arc of the models passes through an SRAM and none rests on their
typical-only views. The kit's extraction rules have one corner, so both SPEF
files hold the same parasitics. The SDC files take the mean clock arrival from
the SDC procedures that the sign-off command installs.

The setup and hold checks of the models carry the 5% derate of the block's
constraints, and their clock-to-output arcs carry none. The NIC top therefore
derates the block's cell like its own cells and sets no check derate on it.
The block's own timing credits an output with the clock path that its register
shares with the reference register of section 3.1. In run r51 the credit is
15.3 ps at SS and 9.7 to 13.5 ps at FF on the data outputs, and for setup
25.3 ps and 9.7 ps on the valid and ready outputs and up to 25.3 ps and
12.7 ps on the scan outputs. The NIC top cannot see that register, so it reads its output
slacks without the credit.

``make check-views`` reads the released views into a parent of two instances,
one for each NIC port, with each input driven by a ``BUFx2_ASAP7_75t_L``, 5 fF
on each port and the budgets of the Design Specification, section 6.2. It holds
every port's setup and hold slack to the block's flat timing on its routed
database and SPEF within 1% or 0.5 ps. The worst port slacks of the final layout
are listed below (run r51), in ps, with the port of the block's worst slack
without the credit. Every one of the 2,260 port slacks agreed within 0.61 ps at
SS and 0.65 ps at FF.

======  =====  ===================  ==============  ========  ================
Corner  Check  Block, with credit   Block, without  Parent    Port
======  =====  ===================  ==============  ========  ================
SS      setup  +150.63              +150.63         +150.68   ``cpl_valid``
SS      hold   +40.29               +40.29          +39.93    ``ts_time[38]``
FF      setup  +379.12              +373.24         +372.97   ``ack_valid``
FF      hold   +12.44               +11.80          +11.68    ``dma_data[98]``
======  =====  ===================  ==============  ========  ================

With the credit, the worst port at FF is ``cpl_valid`` for setup and
``req_data[86]`` for hold.

5.1 Hold at the ports
---------------------

Hold at the ports is tightest at FF. An input may change no earlier than the
early arrival of section 3.1 less its hold slack. With the
``BUFx2_ASAP7_75t_L`` driver and 5 fF of the budgets, the worst input holds with
+14.3 ps at sign-off (``ts_time[38]``, and +15.6 ps at ``ts_time[41]``, run
r51). With an ideal driver, as the models are written, the worst input held
with +4.7 ps on the layout of run r35, and that figure was not measured again
on r51. The parent's launching register, driver and wire must together bring
an input's change no earlier than that slack before the early arrival, and the
driver of the budgets adds about 8 ps to it.

The worst output holds with +11.8 ps at FF (``dma_data[98]``, run r51) against a
capturing register with no hold time, clocked at the late arrival of section
3.1. The parent's wire adds to this, and the hold time of its capturing
register, and any lateness of its clock beyond that arrival, come out of it.

Between registers inside the block, hold at FF is +11.8 ps at sign-off (run
r51), above the 10 ps that the block keeps for flat timing at the top.

6 Inherited set-up
==================

The next block takes the files below unchanged. Each begins with a note of
what it is and how it is made.

===================================  =========================================================
File                                 Contents
===================================  =========================================================
``flow/kit/setup.tcl``               the script that makes the kit set-up (``make kit``) from
                                     the installed ASAP7 platform, removing cells only, so
                                     that the kit's rule decks still apply
``flow/kit/dont_use.txt``,           cells removed from the kit, each pattern with its reason,
``flow/kit/keep.txt``                and the cells kept against it
``flow/kit/synthesis_dont_use.txt``  cells barred from synthesis and setup repair, each with
                                     its reason
``flow/check_cells.tcl``             the SLVT cap of 32% of cells, enforced on the synthesized
                                     netlist before the floorplan and on the placed and final
                                     DEF
``flow/layer_rc.tcl``                per-layer R and C, cuts included, generated by
                                     ``make rc-fit`` (``flow/rc_fit.py``) from the routed
                                     block of run r48 and its OpenRCX parasitics, with
                                     the cuts' resistance
``flow/margins.tcl``                 setup and hold margins of every stage and of the two
                                     ECOs, read by the stages and by ``make check-margins``
===================================  =========================================================

The RC table is judged on the 1,000 worst setup paths of the routed block,
whose delays with the table's R and C are compared with those on the OpenRCX
extraction. The figures of run r51 (commit ``849e8c1``) are listed below.

==========================  ========  ========  ======
RC correlation, 1,000       Limit     Run r51   State
worst setup paths
==========================  ========  ========  ======
Mean error                  5%        1.83%     met
Worst error                 10%       6.54%     met
==========================  ========  ========  ======

The worst error is that of the path from ``wb_valid_q`` of ROB bank 1 into
the write data of that bank's macro (``wd_in[20]``), whose extracted delay is
above the estimate. The table is judged on a grid that keeps two supply stacks
a bar over each macro (Design Specification, section 8.2).

The worst setup slack of each stage, in mode func at SS, is listed below
against its margin, for run r51 (commit ``849e8c1``), in ps. The rows
of the clock ECO and the hold ECO give hold at FF.

==================================  ======  =========  ======
Stage                               Margin  Run r51    State
==================================  ======  =========  ======
Placement                           80      +102.2     met
Clock tree synthesis                50      +72.8      met
Global route                        30      +72.5      met
Detailed route, extracted           0       +43.1      met
Setup ECO                           10      +43.7      met
Clock ECO, hold at FF               --      +7.6       --
Hold ECO, hold at FF                14      +12.5      missed
Final layout, extracted             0       +43.8      met
Sign-off                            0       +91.1      met
==================================  ======  =========  ======

Routing took 29.0 ps of the 50 ps kept at the clock tree, counted from the
tree to the final layout. The clock ECO takes the late clk branches to SLVT on
the extraction (91 cells in run r51). Hold at FF read +9.9 ps after the setup
ECO and +7.6 ps at the opening of the hold ECO, which then takes every end
under its aim of 14 ps (2,557 in run r51). It left 11 of them, the worst at
+12.5 ps, all above the 10 ps that the block keeps.
