..
   ---------------------------------------------------------------------------
   r16_spares.rst  Spare modules in the 160 MHz grade
   ---------------------------------------------------------------------------

==========================
Run r16, spares levels
==========================

1 Runs
======

The spares levels ``rsdec_160_spares`` and ``rsdec_final_160_spares`` were built from
synthesis to GDS on commit 5a5721c and signed off with
``signoff run signoff/LEVEL.toml --record`` (run r16, excerpts in
``runs/excerpts/r16_*.txt``). Both gave SIGNOFF PASS with 30 checks passed, and the
record check wrote their first rows of ``runs/signoff.csv``. A first sign-off run on
the same layouts had passed the same 30 checks and failed only the record check, which
had no rows yet.

Before the module map was fixed, five trial placements of the base revision set the
control reach. With the greedy site at the first uncovered control register, a reach
of 55 um gave 197 modules and 85 um gave 118. With the site at the mean place of the
uncovered registers within the reach, and the grid points dropped where a site lies
within the reach, 85 um gives 104 modules in the base revision and 106 in the final
one, inside the 80 to 110 that the plan gives.

2 Figures against the grade
===========================

The spares levels are compared with the grade levels of run r14 in the next table.
Spare cells are counted apart.

==============================  ===========  ===========  ============  ============
figure                          rsdec_160    spares       final_160     spares
==============================  ===========  ===========  ============  ============
setup slack, slow (ns)          +0.261       +0.238       +0.257        +0.138
hold slack, fast (ns)           +0.064       +0.064       +0.066        +0.070
shift setup slack, slow (ns)    +1.701       +1.809       +1.507        +1.338
power (mW)                      67.15        67.22        67.77         68.41
static IR drop                  0.66%        0.66%        0.66%         0.68%
utilization (sign-off)          60.7%        61.4%        60.6%         61.6%
cell area (um2)                 853,530      872,148      852,126       877,446
placed cells                    53,087       54,897       53,216        55,507
spare modules, cells            none         104, 1,768   none          106, 1,802
spare cell area (um2)           none         20,945       none          21,348
wire length (um)                3,467,156    3,482,081    3,481,933     3,515,400
DRC markers, LVS                0, clean     0, clean     0, clean      0, clean
==============================  ===========  ===========  ============  ============

The cell area grows by the spare area and a few thousand um2 of repair. Power grows by
0.07 and 0.64 mW, mostly the clock tree, which now reaches 104 and 106 more sinks.

3 Worst paths
=============

The worst setup path of both spares levels is a recovery check on the distribution of
the core reset. In the final revision it runs from ``u_core_reset_sync.second_stage``
through a chain of 24 repair buffers to ``u_output.merge_slot[0]``, with +0.138 ns, and
in the base revision it ends at ``u_sequencer.u_array.g_cell[16].u_cell.delta[4]``,
with +0.238 ns. The grade's worst slack of +0.257 ns bounds the same paths there. The
spares moved the registers apart where legalization made room for modules, and repair
rebuilt the reset chains longer. The paths meet, and no change was made for them.

4 Not checked
=============

The module map is checked against the reach only by its construction (the cover pass
puts a module at every row point farther than 100 um), and no separate script measures
the reach on the routed layout.
