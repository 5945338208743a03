..
   ---------------------------------------------------------------------------
   r08_eco_reserve.rst  Check reserve ECO on the routed layouts
   ---------------------------------------------------------------------------

=====================================
r08 Check reserve ECO (release 1.1)
=====================================

1 Runs
======

The ECO levels ``rsdec_eco1`` and ``rsdec_final_eco1`` were built with ``make
LEVEL=... final`` from the routed databases of release 1.0, which ``make`` rebuilt
unchanged from their committed inputs (every stage digest matched). The trial run on
commit 4c89e47 set the bounds of the size goals (plan, section 13.3), and its
sign-off of the final level failed the clock slew limit, which commit 3012554 mended.
Run r08 is ``make signoff SIGNOFF_ARGS=--record`` for the two levels of release 1.0 on
commit 5c1b6f3, which repeated every figure of run r06, followed by ``make -j 2
signoff-rsdec_eco1 signoff-rsdec_final_eco1 SIGNOFF_ARGS=--record`` on commit
f0259ce (with the pending row that commit 86ddbc2 adds) for the ECO levels, with 4 threads a flow and ``-j 7`` for sign-off. The
figures below are those of r08 unless a line names the trial.

2 Cones
=======

``scripts/eco_cone.py`` lists the registers of the patched copy's netlist that
release 1.0 lacks, and walks back from their data pins and from those of the changed
registers until it meets a register of release 1.0, a port or a macro pin. Its report
is ``build/LEVEL/eco/cones.txt``. Both levels have the same 28 new registers, 12 on
``pclk`` and 16 on ``clk``, which matches the restated estimate of review row E4, and
the same five changed registers. The read data bits ``u_apb.apb_rdata[11:8]`` were not
in the specification's list of changed registers, because it took CONTROL's read-back
for granted. The copied gates are given in the next table by the register whose cone
reached them first.

==================================  ==============  ====================
cone of                             ``rsdec_eco1``  ``rsdec_final_eco1``
==================================  ==============  ====================
``u_sequencer.check_negative``      62              63
``u_sequencer.ctx_reserve``         45              51
``u_apb.apb_rdata[11:8]``           51              65
``u_apb.control_reserve``           20              19
``u_core_regs.check_reserve``       17              18
``u_apb.config_hold[8:5]``          15              15
``u_core_regs.pending_value[8:5]``  7               5
total copied gates                  217             236
==================================  ==============  ====================

The cones end at 95 signals of release 1.0 in each level: the four write data ports
``apb_wdata[11:8]``, the array's ``k`` and cell 0's discrepancy, the sequencer's state,
context and load registers, the input's hold register, the output's beat count, the APB
port registers, synchronizers and snapshot bits 11 to 8 of the four counters. The gates
that the old next states of the changed registers alone had used were removed: 19 in
the base level (9 a22oi, 4 nand2, 4 nand3, an inverter and an or2) and 17 in the final
level (8 a22oi, 4 nand2, 4 nand3 and an a221oi).

3 Cells
=======

``scripts/eco_changes.py`` compares the start and final DEF files
(``build/LEVEL/eco/changes.txt``). The ECO added the cells of the next table and
removed the gates named above. Fill is counted apart, because the cells were placed
into the fill of release 1.0.

=========================================  ==============  ====================
cells                                      ``rsdec_eco1``  ``rsdec_final_eco1``
=========================================  ==============  ====================
copied gates                               217             236
new registers (scan flops)                 28              28
clock, reset and scan enable buffers       13              6
repair: hold buffers                       85              19
repair: fanout, slew and load buffers      10              9
total added, sign-off's cells_added        353             298
removed gates, sign-off's cells_removed    19              17
cells of release 1.0 moved or resized      0               0
fill cells removed and added               854, 570        698, 414
=========================================  ==============  ====================

The edit itself, copied gates and registers, is 245 and 264 cells, where the
specification estimated 150 to 250 cells a level. The copied gates include the
synthesis' buffers and inverters on the cones (98 of 217 in the base level).

A new register takes its clock, reset and scan enable from the nearest net of the tree
that feeds the same pin of a release 1.0 register on the same clock and reset. The
trial run instead hung every new register of one sibling on a single clone of the
sibling's full leaf buffer, so that one clock clone of the final level drove
``ctx_reserve`` flops 600 um apart, and sign-off read 165 ps of clock slew at the
typical corner against its limit of 150 ps (``clocks``, two pins). Run r08 used 13 and
6 clones, each beside its loads.

Most hold buffers of the base level pad paths of release 1.0, not new ones. The ECO
repairs with the flow's hold margin of 0.05 ns on its own extraction, which read 44
scan paths into the queue entries (``u_sequencer.u_queue.g_entry[*].stored``) and a
few others, among them the memory enable ``A_MEN`` of ``u_list_1``, just under that
margin. Four hold buffers delay the new write data registers ``wdata_reserve_q`` behind
their input ports, as release 1.0 does for the other write data bits.

4 Placement and scan
====================

Every cell of release 1.0 was locked while the new cells were placed, and placed again
with its own status after the fill. Each new cell started at the mean place of the
cells it connects to and was then legalized into the fill beside it. The picture
``doc/eco_region.png`` shows the base level with every added cell highlighted, framed on
the edit's own cells (``make LEVEL=rsdec_eco1 eco-report``). The new registers lie in the
south half near the middle, the APB and core registers at x = 810 to 1,040 um between
the south data macro and the list pair (the write data registers at the APB pins on the
south edge), and the context registers at x = 890 to 1,090 um below the array fence.
The copied gates stand near the registers of release 1.0 that their cones read.

.. image:: ../doc/eco_region.png

The registers of each unit were spliced into the nearest link of a chain of their own
clock, so the chains keep their ends. The 12 APB registers join chain 7 (``pclk``, 81
to 93 flops), and the two groups of 8 core registers join two ``clk`` chains (base 0
and 2, final 1 and 3, each from 921 or 925 to 929 or 933 flops). The scan shift check
flushed all eight chains of both levels with no mismatch.

5 Timing
========

Sign-off's slack of the ECO levels is compared with release 1.0 (run r06) in the next
table.

==========================  =========  ==============  ===============  ====================
figure                      ``rsdec``  ``rsdec_eco1``  ``rsdec_final``  ``rsdec_final_eco1``
==========================  =========  ==============  ===============  ====================
worst setup slack, slow     +0.438     +0.438          +0.309           +0.309
setup slack of ``clk``      +0.438     +0.438          +0.408           +0.408
worst hold slack, fast      +0.049     +0.070          +0.081           +0.078
setup slack, shift, slow    +5.521     +5.516          +5.718           +5.226
==========================  =========  ==============  ===============  ====================

The worst setup path of both final levels is the output budget of ``pt_out_data[86]``.
The worst hold end of the base level moved from ``A_MEN`` of ``u_list_1`` to the write
data port register ``u_apb.wdata_correct_q``, and that of the final level to
``u_apb.addr_q[0]``, both behind input ports.

The slack at the changed and new endpoints, before and after the ECO, comes from
``scripts/eco_endpoints.tcl`` on sign-off's own extracted parasitics
(``build/LEVEL/eco/slack.txt``). Excerpts of the base level are given below, setup at
the slow corner and hold at the fast one, in ns.

.. code-block:: text

     pin                                                 setup    setup     hold     hold
                                                        before    after   before    after
     u_sequencer.check_negative$_DFF_PN0_/D              3.024    2.161    0.392    0.320
     u_apb.apb_rdata[8]$_DFFE_PN0P_/D                    5.993    5.957    0.412    0.581
     u_apb.config_hold[5]$_DFFE_PP_/D                        -   17.290        -    0.292
     u_apb.control_reserve[0]$_DFFE_PN0P_/D                  -   15.976        -    0.298
     u_apb.wdata_reserve_q[0]$_DFF_PN0_/D                    -   10.175        -    0.085
     u_core_regs.check_reserve[0]$_DFFE_PN0P_/D              -    3.509        -    0.330
     u_core_regs.pending_value[5]$_DFFE_PN0P_/D              -    6.086        -    0.312
     u_sequencer.ctx_reserve[0]$_DFFE_PN0P_/D                -    2.705        -    0.408
     u_list_1.u_macro/A_MEN                              2.481    2.325    0.049    0.102

The check flag keeps 2.2 ns of setup slack after the comparison with R, where it had
3.0. ``A_MEN`` of ``u_list_1``, release 1.0's worst hold end, went from +0.049 to
+0.102 ns by the hold buffer named in section 3.

6 Routing and checks
====================

The ECO stage routed the touched nets again on the routed database. Sign-off counted
708 and 594 rerouted nets, against the bound of 1,100 that the trial's 705 and 593
set (review row E5), since the router also moves neighbouring wires. DRC with the kit's
deck, LVS, antennas, the grid, IR drop and the frozen check passed on both levels:
pins, pin order, outline and placement of release 1.0 are kept, with the removed gates
under ``except``.

The equivalence of the final level's netlist with the synthesized copy leaves 7
registers of ``u_chien`` undecided (``found_mask[7:5]``, ``found_last_pair`` and three
``lane_omega`` bits). The ECO keeps release 1.0's Chien logic, whose XOR trees the new
synthesis built in another shape, and the check stops at its fixed SAT conflict limit
of 50,000. A run with ``patience = 4`` stopped at the same limit with the same 7
points. Copying the cones of the 7 registers from the new synthesis, so that both
netlists would share their shape, was sized with ``scripts/eco_cone.py`` and rejected:
it would copy 2,811 more gates of unchanged Chien logic into the densest region of the
layout, over ten times the edit, to serve the proof alone. The team's equivalence checker proves the ECO netlist of each level equal to
the patched RTL (``make LEVEL=... eco-equiv``, verdict EQUIVALENT), and sign-off's own
RTL comparison passes on both levels. The row stands in ``signoff/pending`` with the
reason ``tool:``. The base level's equivalence check decided every point.

7 Release run
=============

Run r09 is ``make signoff SIGNOFF_ARGS=--release`` on commit 8f092dc, in a fresh clone
with an empty build folder and the locked limits beside it, so that the record check
compares every figure with r06 (release 1.0's levels) and r08 (the ECO levels). It
built all four levels, the ECO levels from the release 1.0 layouts that it had just
built, and the synthesized netlists, routed DEF files and routed netlists of all four
are byte for byte those of r06 and r08. KLayout's ``strmcmp`` found the GDS files of the
ECO levels identical to those of r08. The verdicts are given below, and excerpts of the
four reports are in ``runs/excerpts/r09_LEVEL_release.txt``.

.. code-block:: text

   SIGNOFF PASS rsdec: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS rsdec_final: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS rsdec_eco1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF FAIL rsdec_final_eco1 (not signed off): 30 passed; failed: equiv; not applicable: rebuilt, levels, faults

With the release bars no item may stay open, so the equivalence row of
``rsdec_final_eco1`` fails that level, where r08 gave SIGNOFF OPEN. The record check
passed all 19 of its items on every level. The floorplan check, the scan shift, the
four-state reset check and the clock report passed on all four levels, each of them
failed on its eleven faulty inputs on every level, and the views of all four were read
back without a difference over the tolerances. ``make signoff`` then ended with exit
status 1, because one level is not signed off. At a release of over 10,000 cells the
DRC check ran 590 rules, and runs r06 and r08 ran all 862 on the same GDS with no
marker.

8 Mutants
=========

The mutants check of the ECO levels draws from the patched RTL, and both levels meet the
bars of release 1.0: 27 of 30 drawn mutants caught, and 19 of 20 in the control set. The
drawn survivors are those of release 1.0 (15, 22 and 28 or 29), with the reasons of
``runs/r04_mutation_reading.rst``, section 5. Release 1.0's control survivors fare as
follows on the ECO levels.

- 98, ``u_sequencer.direct`` stuck at 0, is caught. The idle-decoder bypass starts trial
  0 in the cycle the context opens, and ``test=reserve`` checks the first-trial latency
  of a codeword that meets an idle decoder exactly (interface document, section 3.5).
  Without the bypass it is one cycle longer.
- 92, ``u_core_regs.snapshot_ack`` never reset, is proved equivalent on ``rsdec_eco1``
  and set aside by the check's rule on ``rsdec_final_eco1``. No run tells it from the
  design: an unreset acknowledge clears at the first ``clk`` edge in reset, and
  ``core_ready`` falls at the same time through a synchronizer of the same depth, so a
  counter read in flight ends with ``apb_slverr`` either way.
- 94, ``config_ack``, survives on both levels. The mutant's next state is the
  synchronized request and not the acknowledge, so the acknowledge toggles while the
  request is high. The core takes the same stable holding value each time, and the APB
  side still sees the acknowledge within a few ``pclk`` cycles, so only the pacing of the
  handshake changes, which the interface does not fix. ``test=reserve`` waits for each
  transfer to end, checks that STATUS ``config_pending`` falls, and checks the effect of
  a second CONTROL write, and none of these tells the mutant apart.

A draw with another seed on the base ECO level (drawn 28 of 30, control 15 of 20) left
control survivors in release 1.0 logic that no run catches (95, 98, 106, 107 and 109 of
that draw, among them the queue's insert in the PSI and INSERT states and a context's
list flags), and drawn survivors 21 and 32. They are listed here and were not followed
further, and no second draw was run on the final ECO level.

9 Not checked
=============

Sign-off judges neither metal density nor current density, and the ECO adds no metal
fill. The bench simulates R = 0, 1, 2, 8 and 15 only. Its check that a codeword keeps
the R of its open during a nine-trial decode relies on that decode (138 cycles) lasting
longer than the APB transfer (about 60), and fails rather than passes if that margin is
lost. The region picture is of the base level only. The hold buffers on release 1.0
paths were not looked at one by one beyond the table of section 3, and no path was
timed at corners other than sign-off's three.
