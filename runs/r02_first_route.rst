..
   ---------------------------------------------------------------------------
   r02_first_route.rst  First routed layouts and sign-off runs
   ---------------------------------------------------------------------------

==========================================
r02 First routed layouts and sign-off runs
==========================================

1 Runs
======

Two layouts of the base revision were taken to GDS and signed off whole, on the
working tree between commits f33c279 and 97c18d1 (the RTL of the latency work
was not yet committed, so the layouts are not reproducible from a commit). The
second run decided the clock-tree, routing and GDS settings that commit
97c18d1 holds.

2 First run
===========

The first whole sign-off failed on slack, DRC and LVS.

.. code-block:: text

   FAIL  drc   rule/M2.d: 192 of 'Min. Metal2 area (um2) = 0.144'
   FAIL  lvs   gds/macros: 3 macros differ from their own GDS files
               shorts: 53424 shorts
   setup_slack_ns=-0.1973   (u_array.k[0] to operand[7], nand4_1 at 1.2 ns slew)

The GDS merge had streamed the macros' LEF outlines in place of the kit's
cells, which gave both the Metal2 area markers and the shorts. The merge now
takes the kit's macro cells and fails if a placed cell has no layout. The
clock tree had been built with a buffer distance, which gave 25 to 31 levels
and 3.3 to 3.9 ns of latency on ``clk``. Without it the tree has 7 to 8 levels
and about 1.5 ns. Post-route repair now keeps 0.35 ns of setup margin,
because sign-off reads the slow corner with 12% more wire capacitance than
the router's estimate.

3 Second run
============

The second layout passed every layout, timing and deck check. The figures are
compared in the next table.

=====================  =========  ==========
figure                 first run  second run
=====================  =========  ==========
setup slack, slow      -0.197 ns  +0.480 ns
hold slack, fast       n/a        +0.109 ns
DRC markers            192        0
LVS                    fail       pass
IR drop VDD, VSS       0.97%, 1.00%  0.68%, 0.65%
clock latency, skew    n/a        1.48 ns, 0.15 ns
=====================  =========  ==========

4 Not closed
============

The mutants check failed in both runs before any mutant was drawn: with no
mutant on, run ``test=trials`` fails on the RTL as the mutation step reads it
(codeword 9, beat 0, data c209037d against e509037d), while the same bench
passes on the RTL in the simulator and on both netlists. The cause is not
found. The record check had no row in ``runs/signoff.csv``.
