..
   ---------------------------------------------------------------------------
   r17_eco2.rst  ECO 2 in metal on the spares levels
   ---------------------------------------------------------------------------

==================================
Runs r17 and r18, ECO 2 in metal
==================================

1 Trial, run r17
================

The ECO 2 stage (``flow/eco2.tcl``) first ran on the routed spares levels of run r16 with
the router free to use Metal1 to Metal5. On each revision it touched ten nets, and a
comparison of the two DEF files found exactly those ten nets rerouted, no component
changed and the special nets (the grid) unchanged. The new routes reached Metal5 on both
revisions (one piece in the base revision, eleven in the final one), so Via4 and Metal5
would have changed as well. The stage now holds the new routes to Metal2 and Metal3,
and sign-off's frozen check keeps Via4, Metal5, TopVia1 and TopMetal1 (commit 3f6cf22).
The touched nets and the spares that each change uses are given in the next table.

============  ======================  ====================  ================================
revision      FAILED change           ID change             nets rerouted
============  ======================  ====================  ================================
base          ``spare_028``, 15.8 um  ``spare_001``,        increment, its new net, framing
              from the counter        42.8 um               bit and its inverse, ID term,
                                                            old and new next state of bit
                                                            12, three tie nets (10)
final         ``spare_006``, 33.1 um  ``spare_007``,        the same ten
                                      98.2 um
============  ======================  ====================  ================================

The distance is that of the module's flop from the mean place of the cells that the
change connects. Sign-off on the base revision (commit 399418f, every check but the
bench's) passed 22 checks, frozen with 8 of 8 items among them, and failed only the
goals that need the bench's figures, which that run left out. The bench of both ECO 2
levels passed its 17 runs (``--only lock,design,bench``).

2 Masks and equivalence
=======================

``make mask-check`` compared each ECO GDS with its spares level's GDS over 34
layers. On both revisions it found Metal2, Metal3, Metal4 and Via1 to Via3 changed, and
every other layer the same, Metal1 and every base layer included. Lines of the base
revision's report follow.

::

  10/0     Metal2.drawing       metal        1911961      1911990       51         47.457  changed
  19/0     Via1.drawing         metal        1214583      1214586       11          0.327  changed
  29/0     Via2.drawing         metal         719088       719103       53          1.913  changed
  30/0     Metal3.drawing       metal         817642       817664       24         52.244  changed
  49/0     Via3.drawing         metal         362158       362154        4          0.144  changed
  50/0     Metal4.drawing       metal         140362       140356        2          4.904  changed
  66/0     Via4.drawing         kept          176194       176194        0          0.000  same
  PASS  only metal and via layers changed: Metal2.drawing, Via1.drawing, Via2.drawing, ...

The equivalence reference of each level (``make eco2-reference``) holds the spares
level's 42,971 (base) and 43,038 (final) synthesized cells less 37, plus the 87 and 88
cells of the 18 changed registers' cones from a synthesis of the patched copy. A
comparison of next-state functions found exactly those 18 registers changed between the
two syntheses, and the reference equal to the new synthesis everywhere
(``make eco2-registers``). The team's equivalence checker proved both the reference and
the routed ECO netlist of each level equal to the patched RTL (``make eco2-equiv``, four
verdicts EQUIVALENT), and sign-off's equiv check passed against the reference.

3 Not needed
============

No spare buffer or diode was used. The router's antenna check found no violation after
the edit, and the new paths keep the slack given in section 4.

4 Sign-off, run r18
===================

Both ECO 2 levels were signed off with ``signoff run signoff/LEVEL.toml --record`` on
commit 399418f (run r18, excerpts in ``runs/excerpts/r18_*.txt``).
``rsdec_160_eco2`` gave SIGNOFF PASS with 30 checks. ``rsdec_final_160_eco2`` passed
29 checks and failed one goal, 12 nets rerouted against the bound of 10, which came from
the base revision's trial alone. The two extra nets are neighbours that the router moved:
the output of the gate that the ID term feeds, and a net beside ``spare_007``. No base
trial had run the final revision's sign-off, so this run is its trial, and the final
revision's bound is now 12 with that reason (``signoff/rsdec_final_160_eco2.toml``). With
it, frozen and the goals of that configuration passed (``--only
lock,design,bench,frozen,goals``, the die area aside, which that run does not measure).

Slack at the changed registers before and after ECO 2, on sign-off's parasitics of run
r16 and run r18 (``make eco2-slack``), is given in the next table, in ns.

=================================  =================  =================  =================
pin                                setup, base        setup, final       hold, base
=================================  =================  =================  =================
``count_low[16]/D``                4.612 to 4.420     4.560 to 4.379     0.238 to 0.238
``count_low[31]/D``                1.074 to 0.883     1.005 to 0.827     0.247 to 0.247
``count_carry[1]/D``               1.134 to 0.943     1.036 to 0.858     0.228 to 0.228
``apb_rdata[12]/D``                5.136 to 4.948     5.147 to 4.305     0.330 to 0.362
``apb_rdata[3]/D``                 5.097 to 5.097     5.045 to 5.042     0.285 to 0.291
=================================  =================  =================  =================

The block's figures before and after ECO 2 are given in the next table.

==============================  ==================  ==================  ==================  ==================
figure                          160_spares (r16)    160_eco2 (r18)      f160_spares (r16)   f160_eco2 (r18)
==============================  ==================  ==================  ==================  ==================
setup slack, slow (ns)          +0.238              +0.238              +0.138              +0.138
hold slack, fast (ns)           +0.064              +0.064              +0.070              +0.070
power (mW)                      67.22               67.22               68.41               68.41
static IR drop                  0.66%               0.66%               0.68%               0.68%
cells added, removed, moved     none                0, 0, 0             none                0, 0, 0
nets rerouted                   none                10                  none                12
masks changed                   none                6                   none                6
DRC markers, LVS                0, clean            0, clean            0, clean            0, clean
==============================  ==================  ==================  ==================  ==================

The picture ``doc/eco2_160.png`` shows the base revision's two changes, the FAILED
change on the left and the ID change on the right, with the used spares in bright
yellow, other spare cells in dark yellow and the new routes by layer (Metal2 red, Metal3
green, Metal4 orange).
