..
   ---------------------------------------------------------------------------
   r25_compact_trial.rst  Trial placement and global route of the compact derivative
   ---------------------------------------------------------------------------

=====================================================================
r25: trial placement and global route of the compact derivative
=====================================================================

1. Run
======

Both compact levels, ``rsdec_compact`` and ``rsdec_final_compact``, were taken from ECO 2's
patched copy at ``clk`` = 7.142 ns through synthesis, floorplan, placement with the spare
modules, the clock trees and global routing with its repairs (``make LEVEL=L synth
floorplan place cts global-route trial-report``, 4 threads) on the flow files of commit
7ac2146. The trial ran before ``flow/compact/plan.tcl`` took its present form, which
calls release 1.0's procedures instead of repeating them; the floorplan DEF of
``rsdec_compact`` built again with it is byte for byte the trial's. The stages are the spares levels' (``flow/spares``), in the
outline of ``flow/compact/outline.tcl`` with the macro plan of ``flow/compact/plan.tcl``
and the settings of ``flow/compact/settings.tcl`` (doc/plan.rst, section 16). No
detailed routing was run, and no sign-off: the levels have no sign-off configuration
yet.

2. Floorplan
============

Die 2,072.00 x 1,036.00 um, core 2,051.52 x 1,013.04 um (2.078 mm^2). Release 1.0's north
row, reliability pairs and pass-through columns keep their rules. The south row stands
flush with the core's west and east edges, and the list pair stands in it side by side,
pins north, 20 um apart and 20 um from data 3, east of the south pin window
(732.9 to 824.8 um, 91.9 um for 165 pins). The rows cover 1,126,909 um^2 (1,082,112 um^2
with release 1.0's arrangement in this core, doc/design_review.rst, row D1). The
synthesized base netlist with scan flops covers 761,355 um^2 (67.6% of the rows), the
final one 761,603 um^2. The array fence is 541.4 x 355.3 um at 65% density.

3. Utilization by region
========================

Standard-cell area whose centre lies in each region over that region's rows
(``scripts/region_use.tcl``), ties, buffers, tree, spares and repair cells included,
fill and decap left out. Release 1.0's ``rsdec`` (placed, same measure) for comparison.

==============  ===========  ===========  ===========  ===========  ===========
region          rows (um^2)  ``rsdec``    compact,     compact,     final
                compact      placed       placed       global       compact,
                                                       route        global route
==============  ===========  ===========  ===========  ===========  ===========
fence           192,384      60.6%        67.1%        67.2%        67.4%
north gap       51,129       38.1%        73.6%        75.3%        60.5%
column west     12,537       9.2%         50.7%        56.4%        13.3%
column east     12,612       21.1%        11.1%        10.7%        29.8%
strips west     127,476      59.9%        84.3%        87.1%        80.7%
strips east     127,487      55.4%        80.3%        82.9%        82.3%
band            580,105      54.6%        75.7%        78.2%        81.7%
south gap       23,179       24.4%        66.4%        71.6%        82.7%
all             1,126,909    53.2%        74.4%        76.6%        76.9%
==============  ===========  ===========  ===========  ===========  ===========

The strips are the rows above and below each reliability pair up to the macro rows,
from the core edge to the pair's halo; the band is the rest of the centre band beside
the fence. Release 1.0's regions are larger (1,517,900 um^2 of rows in all).

4. Global route
===============

====================  ==========================  ==========================
figure                ``rsdec_compact``           ``rsdec_final_compact``
====================  ==========================  ==========================
overflow by layer     Metal3 4, Metal4 1          Metal2 2, Metal3 4, Metal5 3
tiles over capacity   4, each by one track        (report not drawn)
tightest area         112%, at (1728, 490) um     110%, at (1411, 432) um
wire length           4.42 m                      4.45 m
clk setup, slow       +0.581 ns                   +0.571 ns
clk hold, fast        +0.062 ns                   +0.073 ns
pt_clk setup, slow    +0.955 ns                   not read
spare modules         97                          105
====================  ==========================  ==========================

Release 1.0's ``rsdec`` had a total overflow of 10 at this stage (Metal3 8, Metal5 2)
and routed without violations. The base level's tightest area lies in the channel
between the east reliability pair, whose pins face each other. The picture
``doc/compact_trial_congestion.png`` (``make doc/compact_trial_congestion.png``) shows the
overflowing tiles over the macros and regions, and ``doc/compact_trial.png`` (``make
doc/compact_trial.png``) the placed base level.

Setup at the slow corner after the clock trees: ``clk`` +0.647 ns (worst path
``u_chien.psi_scaled[41]`` to ``u_chien.found_last_pair``), ``pt_clk`` +0.82 ns (from
``pt_in_data[29]``), ``pclk`` +8.76 ns; placed, before the trees and with ideal clocks,
``clk`` read -0.520 ns on 5 ends (-0.825 ns on 87 ends for the final revision).

5. Reading
==========

The arrangement fits: every region stays under 90% with repair, spares and tree, the
fence under 68%, and global routing leaves 5 and 9 tiles one track over, fewer than
release 1.0's trial. Timing at global route is within 8% of the period for setup, and
hold is met at the fast corner. The strips beside the reliability pairs are the densest
rows (80 to 87%); the issue's other rules (ties grouped by place, planned scan enable
and reset trees, the free share and decap area) are not applied yet, so the figures
carry release 1.2's 2,806 tie cells and 851 scan enable buffers. Detailed routing waits
for those rules and for no overflow.

6. A second placement
=====================

The strips and the north gap used more of their rows than the mean, so ``rsdec_compact``
was placed once more with the placer's target density at 0.80 instead of 0.84 (the
settings file edited in the working tree only, build folder of its own, same commands).
After global route: overflow 3 tiles one track over (Metal2 2, Metal3 1), strips 84.5
and 81.0%, north gap 75.6%, all rows 77.0%, wire length 4.46 m, ``clk`` setup +0.458 ns
at the slow corner (0.12 ns less) and hold +0.065 ns at the fast corner. Two of the three
tiles lie at (720 to 734, 137 to 144) um, at the mouth of the south pin window between
data 2 and list 1, where the 165 south pins' nets and their port buffers leave the
91.9 um gap between the two macros; the third lies under the north row at (770, 821) um,
on the Chien unit's lane nets. The change was not kept: it trades setup for two tiles,
and the pin window, not the density, is the cause left.

A third placement, at density 0.84 with the south row's gaps narrowed from 20 to 10 um,
widened the pin window by 20 um to 111.9 um (rows 1,132,719 um^2). It did not help: the
overflow stayed at 5 (Metal3 4, Metal5 1, eight tiles listed), setup fell to +0.413 ns,
and the tiles at the window stayed, now at (705 to 727, 137 to 151) um, over data 2's
north-east corner. So the crowding lies where the south pins' nets turn west over data 2
towards the output logic, not in the window's width. The gap stays at 20 um.

Where the units stand in the first placement (mean of their named cells' places, read
from ``3_place.def``): ``u_output``'s 633 cells at x = 449 um (125 to 714), y = 310 um,
that is above data 2 and west of the pin window, whose west edge is at x = 733 um;
``u_core_regs`` at the west edge (x = 65 um); ``u_sequencer`` and ``u_chien`` around the
fence (x = 1,071 and 986 um). So the output unit's nets to the south pins all turn east
over data 2's north-east corner, which is where the overflow stays. The next attempt
gives the output logic a region above the pin window and the lists, and weighs that
against the data ring reads from data 2.

7. Not done
===========

No detailed routing, sign-off, floorplan check, spare reach, IR drop or cell count by
kind was run on the compact levels. The final revision's pins were not frozen to the
base's (its ``[frozen]`` table needs the base's routed DEF). The overflow report of the
final level was read from its log, not drawn.
