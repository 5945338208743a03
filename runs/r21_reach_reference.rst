..
   ---------------------------------------------------------------------------
   r21_reach_reference.rst  ECO 1 equivalence reference and the spare reach
   ---------------------------------------------------------------------------

================================================================
r21: ECO 1 equivalence reference and the spare reach (release 1.3.1)
================================================================

1. What was run
===============

All ten levels were built from commit da45e3b (release 1.3's flow) into an empty build
folder, with 4 threads a flow. Then, on the working tree that commits a04a813 and
6eeea99 hold:

- ``make LEVEL=... eco-reference eco-registers eco-reference-negative
  eco-reference-equiv`` on both ECO 1 levels, and ``signoff run --only equiv,rtl,size``
  on each;
- the floorplan check with the spare reach on release 1.3's routed spares layouts;
- both spares levels and both ECO 2 levels built again with the corrected module map,
  their floorplan check with the reach on the routed layouts, ``make LEVEL=rsdec_160_spares
  spare-negatives``, and run r21 proper: ``signoff run --record`` on the four levels,
  four side by side at 4 threads each (``make -j 4 signoff-... SIGNOFF_JOBS=4
  SIGNOFF_ARGS=--record``);
- ``signoff run --only size --record`` on both ECO 1 levels.

2. ECO 1 equivalence reference
==============================

``scripts/eco_reference.py`` now takes registers that only the patched copy has
(``--added``), under their own names, with the cones of their data inputs; their clock
and reset pins join those of a release 1.0 register on the same clock and reset nets,
as the layout edit does. A first version that copied the reset cones as well failed
``eco-registers`` on the copied reset bypass muxes (cells outside the changed cones), and
was changed before any sign-off run.

==========================================  ================  ====================
item                                        ``rsdec_eco1``    ``rsdec_final_eco1``
==========================================  ================  ====================
new registers, changed registers            28, 5             28, 5
cells copied, cells removed                 245, 18           264, 17
boundary signals                            100               100
synth_cells (sign-off size), was            43,035 (42,881)   43,198 (42,952)
release 1.0 against the level's synthesis   5 differ, PASS    5 differ, PASS
release 1.0 against the reference, cells    5 differ, PASS    5 differ, PASS
reference against the level's synthesis     0 differ, PASS    0 differ, PASS
``eco-reference-negative``                  both cases fail   both cases fail
team's checker, reference against RTL       EQUIVALENT        EQUIVALENT
sign-off equiv                              PASS, 6 of 6      PASS, 6 of 6 (149 s)
sign-off rtl                                PASS, 40 points   PASS, 33 points
                                            on random cycles  on random cycles
==========================================  ================  ====================

With the reference, sign-off's equivalence check of ``rsdec_final_eco1`` passes, where
it had left 7 ``u_chien`` registers undecided against a new synthesis since release 1.1.
Its ``tool:`` row was removed from ``signoff/pending``.

3. Spare reach of release 1.3's layouts
=======================================

The floorplan check, run on the routed layouts built from commit da45e3b, whose spares
and ECO 2 layouts are built by release 1.3's flow:

==================================  ========================  ==========================
figure (bound)                      ``rsdec_160_spares``      ``rsdec_final_160_spares``
==================================  ========================  ==========================
modules                             104                       106
module centre to site (15 um)       14.2 um                   13.6 um
design cell to a module (125 um)    211.1 um, FAIL            193.0 um, FAIL
control register (100 um)           89.0 um                   84.5 um
==================================  ========================  ==========================

1,121 design cells of the base revision lay more than 113 um from a module site,
grouped right of the macros. The cause is in ``row_samples`` of
``flow/spares/spares.tcl``: it sorted the row segments by height and skipped every
segment that started below the next sampled line, so of the two to four segments that
macros cut a row line into, only the first listed got points. The grid pass then found
no row within half a pitch of grid points there, and the cover pass saw nothing to
cover.

4. Corrected map
================

Every row segment is sampled on its centre line every 10 um. The spares levels were
built again (each in about two minutes), and ECO 2 found the same modules nearest its
changes (``spare_028`` and ``spare_001`` in the base revision, ``spare_006`` and
``spare_007`` in the final one), since the control sites come first and do not change.

==================================  ========================  ==========================
figure                              ``rsdec_160_spares``      ``rsdec_final_160_spares``
==================================  ========================  ==========================
modules (control, grid, cover)      129 (38, 63, 28)          123 (42, 63, 18)
spare cells, area                   2,193, 25,980 um2         2,091, 24,772 um2
design cells, fill aside            53,359                    53,267
module centre to site               14.3 um                   12.6 um
design cell to a module             101.2 um                  105.6 um
control register to a module        84.9 um                   83.8 um
routing stage, clk slow setup/hold  +0.125 / +0.232 ns        +0.169 / +0.312 ns
ECO 2 nets touched                  10                        10
==================================  ========================  ==========================

``make LEVEL=rsdec_160_spares spare-negatives`` passed with the new case: the routed
layout without modules 000 to 099 failed the reach at 695.9 um.

5. Sign-off, run r21
====================

==========================  =====================================  =================
level                       verdict                                moved figures
==========================  =====================================  =================
``rsdec_160_spares``        SIGNOFF PASS, 30 checks                recorded
``rsdec_final_160_spares``  stopped: the machine's memory limit    not recorded here
                            ended one check's process with four
                            runs side by side
``rsdec_160_eco2``          SIGNOFF PASS, 30 checks                recorded
``rsdec_final_160_eco2``    SIGNOFF PASS, 30 checks                recorded
==========================  =====================================  =================

==========================  =================  =================  ======================
figure                      ``rsdec_160_       ``rsdec_160_       ``rsdec_final_160_
                            spares`` (r16)     eco2`` (r18)       eco2`` (r18)
==========================  =================  =================  ======================
setup slack, slow           +0.142 (+0.238)    +0.142 (+0.238)    +0.208 (+0.138)
hold slack, fast            +0.046 (+0.064)    +0.046 (+0.064)    +0.075 (+0.070)
shift setup, slow           +1.69 (+1.81)      +1.69 (+1.81)      +1.79 (+1.34)
cell area, um2              879,988 (872,148)  879,988            877,939 (877,446)
wire length, um             3,496,019          3,496,257          3,515,316
power, mW                   68.53 (67.22)      68.53 (67.22)      68.93 (68.41)
IR drop                     0.65%              0.65%              0.70%
nets rerouted (bound)       n/a                10 (10)            12 (12)
==========================  =================  =================  ======================

``rsdec_final_160_spares`` was then run alone with ``--record`` on commit d24dc25 (4
threads, beside the first part of release run r22): SIGNOFF PASS with 30 checks, setup
+0.208 ns (r16: +0.138), hold +0.075 ns (+0.070), shift setup +1.79 ns (+1.34), cell area
877,939 um2 (877,446), wire length 3,514,033 um, 68.93 mW (68.41), IR drop 0.70%.
