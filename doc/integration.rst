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

The block needs the clocks and resets listed below at its pins.

==============  ============  ================================================
Pin             Edge          Source
==============  ============  ================================================
``clk``         west          the NIC core clock, 875 MHz
``tsclk``       east          the clock of the NIC time counter, 156.25 MHz
``ts_time``     east          the NIC time in ns, launched on ``tsclk``
``rst_n``       west          synchronous to ``clk``, active low
``ts_rst_n``    east          synchronous to ``tsclk``, active low
==============  ============  ================================================

``tsclk`` must be the clock that launches ``ts_time``. Where the time counter
runs on a divided clock, the block gets that divided clock, or its phase, at the
boundary. Each reset is held low for at least one cycle of its clock and is
registered inside at the pin. Both resets are asserted at power-up with both
clocks running, because the clk side of the time handshake takes its state from
the tsclk side (Design Specification, section 5.3). After that, either reset can
be applied alone.

The top must meet the external delays of every port, which are the sign-off
limits of the block and are listed with what they leave inside in the Design
Specification, section 6.2. Each input is driven as by a ``BUFx2_ASAP7_75t_L``
and each output sees 5 fF.

The 16 scan chains have their inputs and outputs on the west edge. In functional
mode ``scan_en`` is held at 0. In shift mode both clocks run at 100 MHz.

4 Physical view
===============

The outline, pin positions and power straps are given in the Design
Specification, sections 7 and 8. The points below concern the top.

* The four wide buses leave the north edge in the order of the transport
  engine's pins, west to east: request, DMA command, completion, ACK, with bit 0
  westmost in each. They run on M5 and M7.
* The block uses M1 to M7 for signals and M8 and M9 for its power straps, so the
  top routes no signal across it.
* The power pins are the VDD and VSS straps on M9. The top lands on each M9
  strap at points no more than 50 um apart along its length, which is what the
  grid of the block was sized for.
* The static drop limit of 2% on each rail is the block's share, from its M9 pins
  to its cells and macros. The drop in the grid and package of the top adds to
  it and must come out of the top's own share.

5 Hand-off views
================

The Makefile builds the views below from the routed database into
``build/handoff/``.

=================  =====================================  ==============================
View               File                                   Contents
=================  =====================================  ==============================
Layout             ``rdma_retire.gds``                    routed block, cells and macros
                                                          merged
Abstract           ``rdma_retire.lef``                    outline, pins, M1 to M9
                                                          obstructions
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
typical-only views.

The sessions that write the views of the final layout (run r16) read the worst
slacks below, without the 5% derate that sign-off applies. At the fast corner
the worst hold is on ports. It runs from the request and time inputs to their
boundary registers, against the minimum input delay of 0 ps and with no
driving cell, so the parent's own driver and wire add to it. Between registers
inside the block, hold at the fast corner is +11.9 ps in the session, above the
10 ps that the block keeps for flat timing at the top.

============  ============  =================  ===========================
Corner        Setup         Hold, worst        Hold between registers
============  ============  =================  ===========================
Slow          +21.2 ps      +14.5 ps           not read apart
Fast          +310.1 ps     +3.4 ps (ports)    +11.9 ps
============  ============  =================  ===========================

6 Inherited set-up
==================

The next block inherits these parts unchanged.

* The kit set-up, generated by script from the installed ASAP7 kit. It only
  removes cells, so the kit's rule decks still apply.
* The cell lists, with a written reason for every removed cell, and the SLVT cap
  of 32% of cells that the flow enforces.
* The RC table, the per-layer R and C used before routing, fitted to
  extraction.
* The stage setup margins of the Design Specification, section 6.4.
