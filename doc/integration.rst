===================================
sesheke-rsdec integration notes
===================================

1 Block
=======

The block is the generalized-minimum-distance Reed-Solomon decoder for the C2 code of
the format controller. It is a flat hard macro with the top module ``rsdec`` and is
delivered in two revisions. The base revision ``rsdec`` treats reliability code 0 as an
ordinary low reliability, and the final revision ``rsdec_final`` treats it as a certain
erasure from a failed C1 row. The two revisions share the outline, the pins and the
macro placement, so either can be placed in the chip without moving anything. They
differ in cell count, power and timing model. The outline is a rectangle twice as wide
as it is tall, sized from the first synthesis as the specification, section 9.1,
derives, and its final size is recorded in runs/.

The ports, the stream protocol and the registers are specified in the interface
document, and the design in the specification (plan).

2 Clocks
========

The block takes three clocks, which are asynchronous to each other. The chip needs no
phase relation between them and no timing path between them. They are given in the next
table.

==========  ==========  ===================  ==========================================
port        side        func                 drives
==========  ==========  ===================  ==========================================
``clk``     north       140 MHz (7.142 ns)   decoder, ring and list memories
``pt_clk``  west        166 MHz (6.024 ns)   the two pass-through registers
``pclk``    south       50 MHz (20 ns)       APB slave
==========  ==========  ===================  ==========================================

The block has its own clock trees, and the port budgets are taken relative to the clock
at the block's clock pin.

3 Resets
========

The resets ``rst_n``, ``pt_rst_n`` and ``presetn`` are active low. Each is asserted
asynchronously and released inside the block through a two-stage synchronizer on its own
clock, so the chip may release it at any time. The three resets need no order, and each
may be pulsed alone in mid-traffic. ``test_mode`` = 1 bypasses the synchronizers and
must be 0 in mission mode, as must ``scan_en``.

4 Pins
======

The pins are grouped by interface on the sides of the data flow, as the next table
shows. Their layers and positions are given in the LEF view.

=========  =====  ===============================================================
side       pins   interfaces
=========  =====  ===============================================================
north      54     codeword input, ``clk``, ``rst_n``
south      165    corrected output (68), APB with ``pclk`` and ``presetn`` (79),
                  test (18)
west       146    ``pt_in_data``, ``pt_clk``, ``pt_rst_n``
east       144    ``pt_out_data``
total      509
=========  =====  ===============================================================

The codeword input pins lie between the two north data macros, and the south pins lie
between the two south data macros, west of the list memories. The pass-through pins lie
at the latitude of the north macro row on both the west and the east edge. The pin
placement is checked to be identical in the two revisions.

5 Power and routing
===================

The block has one supply with the pins VDD and VSS. Both pins are TopMetal1 straps of
the block's grid and are reached from the chip's TopMetal2. Inside the block signals use
Metal1 to Metal5, and the grid uses Metal1, Metal5 and TopMetal1. TopMetal2 is left free
for the chip, which may route over the block on that layer alone.

The specification's static IR drop limit of 3% per rail applies inside the block,
measured from its supply pins. The drop of the chip's grid up to those pins adds to it
and must be covered by the chip's own share.

6 Timing at the boundary
========================

Every input is registered in the first cycle and every output comes from a flop. The
port budgets are given in the interface document, section 2. All crossings between the
three clocks are inside the block. The pass-through bus has a latency of exactly two
``pt_clk`` cycles from pin to pin.

7 Test
======

The block has eight scan chains, each within one clock domain, on ``scan_in[7:0]`` and
``scan_out[7:0]``. In shift ``scan_en`` and ``test_mode`` are 1 and all three clocks run
at 25 MHz. The chains and the port budgets in shift are given in the interface document,
sections 9 and 2.

8 Hand-off views
================

The Makefile builds the hand-off views of each revision from its routed database. They
are listed in the next table.

==========  ======================================================================
view        contents
==========  ======================================================================
GDS         the layout with standard cells and SRAM macros merged
LEF         the abstract with outline, pins and routing obstructions
Liberty     the timing model at the slow corner (1.08 V, 125 C) and at the fast
            corner
netlist     the gate-level Verilog with the scan chains
SPEF        the extracted parasitics
SDC         the block's constraints for ``func`` and ``shift``
==========  ======================================================================

The views of the two revisions have the same outline, pins and macro placement. The chip
can therefore swap one revision for the other by exchanging the views.
