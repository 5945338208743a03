..
   ---------------------------------------------------------------------------
   r19_release.rst  First release run of release 1.3 and its views read-back
   ---------------------------------------------------------------------------

========================================
r19: release run of release 1.3 (38e7763)
========================================

1. Run
======

``make signoff SIGNOFF_ARGS=--release`` on commit 38e7763, in a fresh clone with an
empty build folder, the locked limits beside it and 4 threads a flow. It built all ten
levels, the spares levels from the grade's patched copy and the ECO 2 levels from the
spares levels' routed layouts that it had just built, and ended with exit status 2
after 6,360 s (106 minutes).

The build folder of this run was on a machine that is no longer available, so no
excerpt of its logs is committed. What follows was read from those logs when the run
ended.

2. Results
==========

==========================  =========================================  ================
level                       verdict                                    record check
==========================  =========================================  ================
``rsdec``                   SIGNOFF PASS, 30 checks                    19 of 19 (r06)
``rsdec_final``             SIGNOFF PASS, 31 checks                    19 of 19 (r06)
``rsdec_eco1``              SIGNOFF PASS, 31 checks                    19 of 19 (r08)
``rsdec_final_eco1``        SIGNOFF FAIL, equiv (``tool:`` row)        19 of 19 (r08)
``rsdec_160``               SIGNOFF PASS, 31 checks                    19 of 19 (r14)
``rsdec_final_160``         SIGNOFF PASS, 31 checks                    19 of 19 (r14)
``rsdec_160_spares``        SIGNOFF PASS, 31 checks                    19 of 19 (r16)
``rsdec_final_160_spares``  SIGNOFF PASS, 31 checks                    19 of 19 (r16)
``rsdec_160_eco2``          SIGNOFF PASS, 31 checks                    19 of 19 (r18)
``rsdec_final_160_eco2``    SIGNOFF PASS, 31 checks                    19 of 19 (r18)
==========================  =========================================  ================

- The synthesized netlists and routed DEF files of the six released levels were byte
  for byte those of run r15, and those of the four new levels those of runs r16 and
  r18. The GDS files of the released levels differed from r15's only in the dates of
  their BGNLIB and BGNSTR records.
- The equivalence check of ``rsdec_final_eco1`` was tried again and failed on the same
  seven ``u_chien`` registers as in runs r08 to r15; its ``tool:`` row stays.
- The own checks and ``make check-negatives`` passed on all ten levels. The mask
  comparison passed on both ECO 2 levels, the register check of ECO 2 passed, and the
  team's equivalence checker proved both ECO 2 netlists and both references equal to the
  patched RTL.
- ``make views-check`` failed. The netlist and SPEF of ``rsdec_final_160_spares`` and
  ``rsdec_final_160_eco2``, read back in OpenSTA, gave ``in_valid`` a hold slack of
  -0.625 ns at the slow corner, against the block's -0.639 ns: 13.9 ps apart, beyond the
  10 ps that the read-back allowed. The log named no failure of another level; the
  views of the other levels were not compared again here.

3. Cause of the views miss
==========================

The four new levels were built again from commit 94d57ca, whose design files equal
38e7763's, and the miss came back with the same figures. The worst hold path from
``in_valid`` in the block ends at ``u_input.skid_data[8]``; OpenSTA gives the same path
33 ps later, and reports ``u_input.head_valid`` as the worst instead. The difference
lies in one arc, B2 to Y of the AND-OR-invert gate ``_52742_`` (``sg13g2_a22oi_1``):
76 ps in the block, 109 ps in OpenSTA, with equal input slew and load. The block's timer
counts the gate's inputs that carry one signal as switching together, which shortens
the early delay and slew; OpenSTA times each input alone. The netlist and SPEF views are
right; the read-back compared two timing models.

Timed with inputs one by one, the block matched the netlist within 4.5 ps at every port
and corner of the four levels (largest: ``in_data[25]`` setup at the slow corner, where
the timers compute the output slew behind a 0.32 ns input ramp apart). The joint-input
effect, the block's own slack against the one-by-one slack, is zero for setup and at
most 13.2 ps of hold (``in_valid``, final revision, slow corner).

4. Fix
======

Commit 7b727b5: ``scripts/views/block_ports.tcl`` writes a second port table with
inputs one by one, ``make views-check`` compares the netlist with it (tolerance 10 ps)
and the Liberty model with the default table (5 ps), prints the joint-input effect and
bounds it at 30 ps, and is seen to fail on a table with one hold slack 40 ps off.
doc/integration.rst, section 10, gives the effect by level and corner as a hold margin
for a chip that times the block flat in OpenSTA.
