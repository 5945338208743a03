..
   ---------------------------------------------------------------------------
   r01_first_placement.rst  First synthesis and placement at P = 8
   ---------------------------------------------------------------------------

======================================
r01 First synthesis and placement, P 8
======================================

1 Result
========

The base revision was synthesized at full size with all ten macros and placed
on the designed floorplan (``make LEVEL=rsdec place`` at commit bf61291). The
netlist has 38,669 cells, 5,197 of them registers, which is well above the
planned 29,000. Every value of P from 8 up makes the count larger, so P stays
at 8, the smallest value that meets the throughput target.

The cell counts per unit below come from a second synthesis of the same commit
that kept every module (40,904 cells, since kept modules stop optimization
across their ports).

=======================  ======  =====  ==========
unit                     cells   flops  plan cells
=======================  ======  =====  ==========
sequencer and array      21,324  2,133  13,000
(of which the array)     10,038  414    9,500
Chien and Forney         9,206   669    6,500
input, syndrome, ranker  5,234   911    4,000
output                   2,668   583    (with input)
registers and crossings  975     363    1,000
pass-through             288     288    600
=======================  ======  =====  ==========

The sequencer outside the array is the largest excess. Its two saved contexts,
the two erasure locators, the 17 multipliers of Psi formation and the payload
of the two-entry trial queue hold about 1,700 flops.

2 Floorplan
===========

The outline was set from this netlist. With scan flops the cells cover
675,400 um2, which is 50.0% of the 1,350,975 um2 of placement rows. The die is
2198.82 x 1099.41 um and the core 2178.72 x 1077.30 um. The array fence is
561.1 x 366.7 um at 60% density. After placement the rows are 53.0% full.

3 Timing
========

Placed timing on ``clk`` misses by 1.24 ns (146 failing endpoints). The
pass-through clock has 0.26 ns to spare and the APB clock 9.2 ns. The worst
paths all end in the sequencer and the Chien unit.

.. code-block:: text

   u_sequencer.operand[0]/D          -1.24  from g_cell[16].u_cell.delta[2]
   u_sequencer.u_locator.psi[115]/D  -0.43
   u_chien.root_omega[6]/D           -0.42
   u_sequencer.u_queue.entry[343]/D  -0.36
   u_chien.found_lane[0]/D           -0.31

The first path decodes the degree of sigma from all cells of the array, then
selects the first sigma coefficient for Psi formation in the same cycle, with
a NOR4 driving 70 fF at 1.9 ns of slew. The degree must be registered before
the select, so the fix is in the sequencer RTL.

4 Not run
=========

Clock trees, routing and the final revision's placement were not part of this
run.
