..
   ---------------------------------------------------------------------------
   r24_release.rst  Release run of release 1.3.1
   ---------------------------------------------------------------------------

=========================================
r24: release run of release 1.3.1 (58bf00b)
=========================================

1. Run
======

``make signoff SIGNOFF_ARGS=--release`` on commit 58bf00b, in a fresh clone with an
empty build folder, the locked limits beside it and 4 threads a flow. It built all ten
levels, the ECO 1 levels' equivalence references and the ECO 2 levels from the spares
levels' routed layouts that it had just built, ran sign-off on two levels at a time,
then the own checks with their faulty inputs on every level, the ECO 1 references'
checks, the ECO 2 mask, register and equivalence checks, and the views with their
read-back, whose hold check at the port budgets replaces release 1.3's bound on the
joint-input effect (``runs/r23_joint_input.rst``). It ran alone on the machine from
03:27 to 06:57 UTC and ended with exit status 0 after 12,603 s (210
minutes).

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
``rsdec_final_160_spares``  SIGNOFF PASS, 31 checks    19 of 19 (r21)
``rsdec_160_eco2``          SIGNOFF PASS, 31 checks    19 of 19 (r21)
``rsdec_final_160_eco2``    SIGNOFF PASS, 31 checks    19 of 19 (r21)
==========================  =========================  ================================

Every level passed with the release bars, under which nothing may be open;
``signoff/pending`` is empty. Slack, hold, shift slack, power and IR drop equal run
r22's on every level (setup +0.142 and +0.208 ns, hold +0.046 and +0.075 ns, shift
+1.69 and +1.79 ns, 68.5 and 68.9 mW, IR drop 0.65% and 0.70% on the base and final
spares and ECO 2 levels).

3. Byte comparison
==================

The 30 files ``1_synth.v``, ``6_final.def`` and ``6_final.v`` of the ten levels have the
SHA-256 sums of ``runs/excerpts/r22_hashes.txt``, so every netlist and layout is run
r22's, and through r22 those of this release's working builds (section 3 of
``runs/r22_release.rst``).

4. Own checks
=============

The floorplan check (with the spare reach on the routed layouts of the four spares and
ECO 2 levels), scan shift, four-state reset and clock report passed on all ten levels,
and ``make check-negatives`` passed on all ten (148 faulty inputs failed as expected).
On both ECO 1 levels the three register comparisons passed, both faulty-list cases
failed as expected, and the team's equivalence checker gave EQUIVALENT for the reference
and for the routed ECO netlist. On both ECO 2 levels the mask comparison found only
Metal2 to Metal4 and Via1 to Via3 changed, the register check found the 18 listed
registers, and both netlists were EQUIVALENT to the patched RTL.

5. Views read-back
==================

``make -k views views-check`` built the views of all ten levels and read them back at the
slow, typical and fast corners. The Liberty model matched the block's own report within
3.4 ps and the netlist with its SPEF the block timed with inputs one by one within
4.4 ps. At the port budgets of both modes and all three corners every port met its hold
budget as the block's own timer times it: the smallest hold slack, timed jointly, was
+0.0658 ns (``rsdec``, ``apb_write``, fast corner), and the largest joint-input effect
31.7 ps (``rsdec_final_160_spares``, ``out_ready``, slow corner), the figures of run r23
(``doc/integration.rst``, section 10). The comparison failed on a netlist table with one
hold slack 40 ps off and the budget check on a table with one hold slack below zero, on
every level, as they should.

6. Exit
=======

Every level gave SIGNOFF PASS, and ``make signoff`` ended with exit status 0. The log's
verdicts, checks and read-back lines are in ``runs/excerpts/r24_release.txt``.
