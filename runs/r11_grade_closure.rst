..
   ---------------------------------------------------------------------------
   r11_grade_closure.rst  Closure of the 160 MHz grade
   ---------------------------------------------------------------------------

==================================
r11 Closure of the 160 MHz grade
==================================

1 Runs
======

Each run built both grade levels with ``make LEVEL=... final`` at 4 threads a flow and
ran ``signoff run`` on them with ``-j 4`` or ``-j 5``. The release 1.0 layouts that the
frozen check starts from were those of run r09, rebuilt unchanged. The next table lists
the runs. Flow slack is the routing stage's own figure on extracted nominal wires, with
the 1.12 capacitance spread at the slow corner.

====  ========  ===========================================  ==========================
run   commit    change                                       result
====  ========  ===========================================  ==========================
r11   ea89fbe   first routed grade, planned skew             routed, sign-off failed
r12   da33525   names, port buffers, reset port bound        slew on constant nets
r13   fcef2e8   a tie cell for each constant load            base passed through slack,
                                                             final scan enable slew
r14   8f04b8e   scan enable tree built by place              see section 5
====  ========  ===========================================  ==========================

2 Run r11
=========

Both levels routed with 0 violations. The routing stage gave ``clk`` +0.176 ns setup and
+0.085 ns hold on the base grade, and +0.107 and +0.052 ns on the final grade. Sign-off
passed DRC, LVS, antennas, placement, routing, the grid and the bench on both, and the
base grade's 39 slack items. It failed for these reasons:

* Each skew leaf buffer had the name of the net it drives, which the written Verilog
  cannot hold. Every check that reads the netlist stopped, and the 16 leaf nets had no
  parasitics. The nets were renamed.
* Repair at 6.25 ns had taken the input buffers of ``pt_in_data[103]``, ``[131]`` and
  ``[135]`` out of the final grade (``electrical``, port buffers). Placement now marks
  every port buffer dont_touch.
* In ``shift``, ``pt_rst_n`` reached ``u_passthrough.west_data[90]`` 0.377 ns after the
  reset bound, which the grade had set to one core period of 6.25 ns. The bound is a
  port budget of the chip's reset, so it went back to release 1.0's 7.142 ns.
* The exceptions check reported reasons missing and exceptions matching nothing, because
  the crossings file was edited while the run read it. The check passed in run r12.

3 Run r12
=========

Every check that ran passed, except the slew limits. On the base grade the reset pins of
21 capture registers, which have no reset and so take a tie cell, saw 3.18 ns against
2.51 ns. On the final grade the write masks of ``u_data_ring_0`` saw 1.20 ns against the
macro's 0.60 ns, and 23 scan enables saw up to 2.61 ns. Each of these nets is constant,
so the flow's timer gave it no slew and no repair saw it, but sign-off reads it.
Timing-driven placement had buffered the merged tie nets into trees of buffers and
inverters, the write masks of one macro behind a chain of sg13g2_buf_2.

The placement now gives each load of such a tree a tie cell of its own (664 buffers and
inverters out, 2,806 tie cells in, base grade) and keeps repair from merging them again,
and its repair keeps 20% of each slew limit in hand.

4 Run r13
=========

The base grade passed every check up to slack, electrical included. The final grade's
scan enables still saw up to 2.82 ns. The net behind ``u_data_ring_1.read_data[27]`` was
driven by one sg13g2_buf_1 and spanned 1,900 um, from ``u_data_ring_0`` to
``u_data_ring_1``. Repair of the constant scan enable groups loads by count and not by
place, and the tree that timing-driven placement had built was older than the capture
registers' move to the macros. The placement now takes out the 1,059 buffers and
inverters on ``scan_en`` and builds its own tree from groups of eight loads along a
Hilbert curve, 851 buffers in 4 levels.

5 Run r14
=========

Run r14 is ``signoff run --record`` on both grade levels of commit 8f04b8e, with the
figures written to ``runs/signoff.csv``. Both levels gave SIGNOFF PASS with 30 checks
(``runs/excerpts/r14_rsdec_160.txt`` and ``r14_rsdec_final_160.txt``), with the locked
limits compared and ``[frozen]`` keeping release 1.0's pins, pin order and outline. The
record check had no earlier figures of these levels to compare. The main figures are
given in the next table beside those of the ECO level of the same revision (run r08),
whose RTL is the same.

=================================  ==============  ==============  ==============  ==============
figure                             ``rsdec_eco1``  ``rsdec_160``   final_eco1      final_160
=================================  ==============  ==============  ==============  ==============
``clk`` period (ns)                7.142           6.25            7.142           6.25
setup slack, slow (ns)             +0.438          +0.261          +0.408          +0.257
hold slack, fast (ns)              +0.070          +0.064          +0.078          +0.066
``shift`` setup, slow (ns)         +5.52           +1.70           +5.23           +1.51
synthesized cells                  42,808 + ECO    42,961          42,951 + ECO    43,028
placed cells                       51,009 + 334    53,087          51,436 + 281    53,216
clock latency, mean (ns)           -               1.508           -               1.535
port skew of ``clk`` (ns)          -               0.184           -               0.084
power, workload (mW)               59.2            67.1            59.8            67.8
IR drop VDD, VSS (%)               0.68, 0.58      0.66, 0.58      0.64, 0.55      0.66, 0.61
DRC markers                        0               0               0               0
mutants drawn, control             27/30, 19/20    27/30, 19/20    27/30, 19/20    27/30, 19/20
=================================  ==============  ==============  ==============  ==============

The worst setup path of the base grade is a reliability ring read
(``u_rel_ring_3.u_macro/B_DOUT[11]`` to its capture register), and that of the final grade
runs from ``u_chien.found_mask[2]`` to ``u_chien.root_omega[9]``. The worst hold path of the
base grade is the scan path from ``u_chien.found_odd[46]`` into the capture register
``u_data_ring_1.read_data[4]``, which the planned skew clocks late. The workload ran with
``+period_ns=6.25`` (``runs/excerpts/r14_workload.txt``), so power is that of 160 MHz. It
is 67.1 and 67.8 mW against 59 mW scaled by 160/140 to 67.7 mW.

The memory and port paths of ``make LEVEL=... grade-paths`` on sign-off's parasitics are
in ``runs/excerpts/r14_*_paths_*.txt``. Their worst slack by group is given in the next
table for the base grade.

=====================================  ===============  ===============
paths                                  setup, slow      hold, fast
=====================================  ===============  ===============
data ring read data to capture         +0.314 to +0.359 +1.72
data ring scan data into capture       +1.275           +0.064 to +0.103
data ring capture registers onward     +0.473           +0.206
reliability ring read data to capture  +0.261 to +0.311 +1.68
list read data to capture              +0.317 to +0.320 +1.68
``in_*`` to registers                  +0.881           +0.107
``out_ready`` to registers             +0.446           +0.144
registers to ``out_*``                 +1.153           +0.188
registers to ``scan_out``              +1.132           +0.236
=====================================  ===============  ===============

The clock report on sign-off's parasitics (``runs/excerpts/r14_rsdec_160_clock_report.txt``)
puts each data macro's capture registers 0.195 to 0.241 ns after its B_CLK at the slow
corner, 0.085 to 0.096 ns at the fast one, with 4 to 10 ps between the 32 registers of a
macro. The output registers lie 0.029 ns before the mean of the tree, at 1.535 to
1.592 ns of derated insertion, and the input registers 0.025 ns before it.

6 Release run r15
=================

Run r15 is ``make signoff SIGNOFF_ARGS=--release`` on commit d390243, in a fresh clone
with an empty build folder and the locked limits beside it. It took 52 minutes. The
synthesized netlists, routed DEF files and routed netlists of the four released levels
were byte for byte those of run r09, and those of the grade levels those of run r14. The
verdicts are given in the next table (``runs/excerpts/r15_release.txt``).

====================  ===========================================  =============
level                 verdict                                      record check
====================  ===========================================  =============
``rsdec``             SIGNOFF PASS, 30 checks                      19 of 19
``rsdec_final``       SIGNOFF PASS, 31 checks                      19 of 19
``rsdec_eco1``        SIGNOFF PASS, 31 checks                      19 of 19
``rsdec_final_eco1``  SIGNOFF FAIL, equiv open (``tool:`` row)     19 of 19
``rsdec_160``         SIGNOFF PASS, 31 checks                      19 of 19
``rsdec_final_160``   SIGNOFF PASS, 31 checks                      19 of 19
====================  ===========================================  =============

The floorplan check, the scan shift through all eight chains (5,927 and 5,950 flops on
the grade levels), the four-state reset on RTL and netlist, the clock report and ``make
check-negatives`` (11 faulty inputs a level) passed on all six levels, and so did the
views and their read-back at the three corners. ``make signoff`` ended with status 2,
because of ``rsdec_final_eco1``.

7 Not checked
=============

The grade's views were built and read back only in the release run, and the own checks
ran on the grade levels of commit ea89fbe and in the release run. The default clock
report of ``make checks`` estimates wires by its own extraction, which gives about a
third less insertion delay than sign-off's parasitics, so the planned skew is quoted
from the run on sign-off's parasitics. The clock report's new group and macro tables fail
on a missing corner, group or macro, an empty group and unclocked capture registers.
These failures were seen on hand-edited copies of its table, and ``make check-negatives``
exercises only its older failure on a missing clock.
