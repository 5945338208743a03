..
   ---------------------------------------------------------------------------
   r10_grade_trial.rst  Trial placement of the 160 MHz grade
   ---------------------------------------------------------------------------

=========================================
r10 Trial placement of the 160 MHz grade
=========================================

1 Run
=====

Run r10 placed the base grade ``rsdec_160`` at 6.25 ns with the flow of release 1.0:
the patched RTL of release 1.1 synthesized against the grade's constraints, the shared
floorplan script and a copy of release 1.0's placement script that also writes the
failing ends. It ran on the working tree just before commit ea89fbe, whose placement
script differs only by the capture register steps of section 4. Placed timing uses
estimated wires and ideal clocks, and no timing repair has run yet, because the flow
repairs after the clock tree. The ends were counted by ``scripts/grade_groups.py``.

Synthesis gave 42,734 cells with 5,927 registers and met its own estimate of 6.02 ns
with 0.05 ns to spare. The placed design missed ``clk`` by 1.887 ns at 338 ends. The
other clocks met, ``pt_clk`` with 0.430 ns and ``pclk`` with 8.857 ns.

2 Failing ends
==============

The groups of the next table are taken in order. An end belongs to the first group
that its start or end point matches: a memory's read data pin (SRAM read), a cell of
the key-equation array, the sequencer, the Chien unit, a port, and the rest.

============  ====  ========  =========  ==============================================
group         ends  WNS (ns)  TNS (ns)   expected to recover by
============  ====  ========  =========  ==============================================
SRAM read     26    -0.198    -1.479     capture registers at the macro pins, no
                                         inverter pairs on the read data, planned skew
array step    46    -0.841    -12.540    repair after the tree (sizing, buffering)
sequencer     154   -1.887    -114.252   repair after the tree (sizing, buffering)
Chien         55    -0.952    -14.682    repair after the tree (sizing, buffering)
ports         35    -0.226    -5.156     repair after the tree, chiefly the
                                         ``out_ready`` fan-out
other         22    -0.147    -2.164     repair after the tree
all           338   -1.887    -150.273
============  ====  ========  =========  ==============================================

By unit, the failing ends lie in ``u_sequencer`` (197, worst -1.887 ns), ``u_chien``
(58, -0.952 ns), ``u_input`` (47, -0.226 ns), ``u_output`` (10, -0.184 ns) and the four
data rings (26, -0.198 ns). The worst path runs from ``active_erasures[0]`` to an
entry of the trial queue. It is a chain of unsized gates on long wires, for example a
nor2_1 that drives 0.15 pF with a 1.90 ns slew. The release 1.0 flow repairs such
paths only after the tree, so these ends measure the netlist and not the means.

3 Release 1.0 layout at 6.25 ns
================================

For comparison, release 1.0's routed base layout was timed at 6.25 ns on sign-off's
slow parasitics with the grade's constraints. It missed at 120 ends, worst -0.454 ns in
the Chien unit. Of the data ring reads 37 missed, worst -0.299 ns at
``u_data_ring_1.read_data[4]``, whose path shows the three causes that the grade
removes:

================================  ========  ==============================================
step                              ns        note
================================  ========  ==============================================
B_DOUT clock-to-output, derated   5.58      at the load of one flop and a buffer
buffer on the read data           0.27      inserted by repair after placement
capture register setup            0.38      at a 0.22 ns data slew
capture clock against B_CLK       -0.14     a balanced tree clocked the register earlier
slack                             -0.30
================================  ========  ==============================================

The output ports met with 1.13 ns to spare (``out_data[17]``, launched at 1.58 ns of
insertion), and ``out_ready`` to the output registers missed by 0.21 ns.

4 Decisions
===========

The capture registers had spread up to 390 um from their macros, so the grade's
placement sets every memory capture register in the channel at its macro's pin edge and
holds it there through the incremental placement. Synthesis had put 166 buffers and
inverters, most of them in pairs, between the read data pins and the capture
registers, which the placement now takes out. With these two steps
the placement of the same netlist missed by 1.841 ns at 318 ends, and the tree stage,
with the release 1.0 repair and no planned skew, left 46 ends failing by up to 0.243 ns
on estimated wires.

The planned skew was then tried at two taps. A skew buffer on the macro's own clock net
ahead of the four leaf buffers gave 0.358 to 0.372 ns, over the plan's range. Tapped
one level up the tree, with the buffer sized from sg13g2_buf_1 to sg13g2_buf_16, it gave
0.182 to 0.217 ns, and the tree stage met ``clk`` with 0.230 ns on estimated wires. This
is the flow of commit ea89fbe, which run r11 routed.
