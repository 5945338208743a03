..
   ---------------------------------------------------------------------------
   r22_release.rst  Release run of release 1.3.1
   ---------------------------------------------------------------------------

=========================================
r22: release run of release 1.3.1 (e02224f)
=========================================

1. Run
======

``make signoff SIGNOFF_ARGS=--release`` on commit e02224f, in a fresh clone with an
empty build folder, the locked limits beside it and 4 threads a flow. It built all ten
levels, the ECO 1 levels' equivalence references and the ECO 2 levels from the spares
levels' routed layouts that it had just built, ran sign-off on two levels at a time,
then the own checks with their faulty inputs on every level, the ECO 1 references'
checks, the ECO 2 mask, register and equivalence checks, and the views with their
read-back. It ended with exit status 2 after 14,907 s (248 minutes), in the views
read-back (section 5).

A first start of this run on commit d24dc25 stopped after 12.5 minutes, before any
sign-off: the floorplan check of ``rsdec`` got an empty ``--spare-sites``, because a
line continuation in the Makefile left a space in the variable. Commit e02224f strips
it.

Until its first level pair had finished, the run shared the machine with the recorded
run of ``rsdec_final_160_spares`` (4 threads), so its time is not a measure of the flow
alone.

2. Results
==========

==========================  =========================  ================================
level                       verdict                    record check
==========================  =========================  ================================
``rsdec``                   SIGNOFF PASS, 30 checks    19 of 19 (r06)
``rsdec_final``             SIGNOFF PASS, 31 checks    19 of 19 (r06)
``rsdec_eco1``              SIGNOFF PASS, 31 checks    19 of 19 (r08, synth_cells r21)
``rsdec_final_eco1``        SIGNOFF PASS, 31 checks    19 of 19 (r08, synth_cells r21)
``rsdec_160``               SIGNOFF PASS, 31 checks    19 of 19 (r14)
``rsdec_final_160``         SIGNOFF PASS, 31 checks    19 of 19 (r14)
``rsdec_160_spares``        SIGNOFF PASS, 31 checks    19 of 19 (r21)
``rsdec_final_160_spares``  SIGNOFF PASS, 31 checks    19 of 19 (r16)
``rsdec_160_eco2``          SIGNOFF PASS, 31 checks    19 of 19 (r21)
``rsdec_final_160_eco2``    SIGNOFF PASS, 31 checks    19 of 19 (r21)
==========================  =========================  ================================

The release commit still held r16's figures of ``rsdec_final_160_spares``, since its
run of its own on the corrected map ended during r22 and was recorded in commit
766ffa6; r22's figures lie within 2% of both. Every level passed with the release bars, under which nothing may be open;
``signoff/pending`` is empty. ``rsdec_final_eco1`` passes equivalence against the
reference of plan section 13.6, for the first time since release 1.1.

3. Byte comparison
==================

The 30 files ``1_synth.v``, ``6_final.def`` and ``6_final.v`` of the ten levels are
byte for byte those of this release's working build: the six levels of releases 1.0 to
1.2 as built from commit da45e3b, whose flow files are release 1.3's, and the four
levels of release 1.3 as built for run r21. ``runs/excerpts/r22_hashes.txt`` holds
their SHA-256. The build folders of r15, r16 and r18 are not kept, so the six earlier
levels are compared with r15 only through r19 and r20, which found release 1.3's flow
rebuilding them byte for byte; the four release 1.3 levels differ from r16 and r18 by
the corrected spare map.

4. Own checks
=============

The floorplan check (with the spare reach on the routed layouts of the four spares and
ECO 2 levels: 101.2 and 105.6 um for design cells, 84.9 and 83.8 um for control
registers), scan shift, four-state reset and clock report passed on all ten levels, and
``make check-negatives`` passed on all ten (148 faulty inputs failed as expected, the new
``spare_reach`` case among them on the four levels with spares). On both ECO 1 levels the
three register comparisons passed (5 changed registers with 28 added, the reference's
cells, and 0 differences between reference and synthesis), both faulty-list cases
failed as expected, and the team's equivalence checker gave EQUIVALENT for the reference
and for the routed ECO netlist. On both ECO 2 levels the mask comparison found only
Metal2 to Metal4 and Via1 to Via3 changed, the register check found the 18 listed
registers, and both netlists were EQUIVALENT to the patched RTL.

5. Views read-back
==================

``make -k views views-check`` built the views of all ten levels and read them back at the
slow, typical and fast corners. The netlist with its SPEF matched the block timed with
inputs one by one within 4.4 ps on every level, and the Liberty model the block's own
report within 5 ps. The joint-input effect (block against inputs one by one, hold only)
at the slow corner:

==========================  ================  ============================
level                       largest effect    result
==========================  ================  ============================
releases 1.0 to 1.2 levels  7.2 to 7.4 ps     pass at all three corners
``rsdec_160_spares``        31.6 ps           FAIL, ``out_ready`` hold
``rsdec_final_160_spares``  27.0 ps           pass (21.0 typical, 15.1 fast)
``rsdec_160_eco2``          31.5 ps           FAIL, ``out_ready`` hold
``rsdec_final_160_eco2``    26.4 ps           pass (20.9 typical, 15.1 fast)
==========================  ================  ============================

The bound of 30 ps was set in release 1.3 from its largest effect, 13.2 ps at
``in_valid``. On the corrected map's layouts the largest effect moved to the
``out_ready`` hold path and more than doubled. Its cause was not traced in this run, and
the two failing levels' typical and fast corners were not compared, since the check
stops at the first failing corner. Every sign-off check of both levels passed. The
bound is left as it is, and the item is open in the README.
