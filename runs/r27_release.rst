..
   ---------------------------------------------------------------------------
   r27_release.rst  Release run of release 1.4
   ---------------------------------------------------------------------------

=====================================
r27: release run of release 1.4 (e3e0bef)
=====================================

1. Run
======

``make signoff SIGNOFF_ARGS=--release`` on commit e3e0bef, in a fresh clone with an
empty build folder, the locked limits beside it and 4 threads a flow. It built all
twelve levels, the ECO 1 levels' equivalence references and the ECO 2 levels from the
spares levels' routed layouts that it had just built, ran sign-off on two levels at a
time, then the own checks with their faulty inputs on every level, the distribution
check with its faulty inputs on both compact levels, the ECO 1 references' checks, the
ECO 2 mask, register and equivalence checks, and the views with their read-back. It ran
from 09:28 to 13:36 UTC and ended with exit status 0 after 247.7 minutes. CI ran beside
it at the lowest priority from 09:38 to 10:09, so the run's time is an upper bound.

2. Results
==========

Every level gave SIGNOFF PASS with the release bars, and the record check compared every
figure with ``runs/signoff.csv``, as the next table gives.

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
``rsdec_compact``           SIGNOFF PASS, 30 checks    19 of 19 (r26)
``rsdec_final_compact``     SIGNOFF PASS, 31 checks    19 of 19 (r26)
==========================  =========================  ================================

3. Files
========

The 30 netlists and DEF files of the ten released levels (synthesized netlist, routed
DEF and routed netlist) have the SHA-256 of release run r22 (``runs/excerpts/r22_hashes.txt``),
and the six files of the compact levels those of run r26's build, whose hashes are in
``runs/excerpts/r27_compact_hashes.txt``.

4. Checks
=========

The own checks (floorplan with the spare reach on the routed layouts, scan shift, four-state
reset, clock report) passed on all twelve levels, and each failed on its faulty inputs
(188 expected failures in all, ``make check-negatives`` and ``make distribution-negatives``).
The distribution check passed on both compact levels. The ECO 1 references' register
checks, faulty-list cases and equivalence, and the ECO 2 mask comparison, register check
and equivalence, passed. The views and their read-back, with the hold check at the port
budgets, passed on all twelve levels at all three corners. The log was read for each
verdict and the make target's exit status; the views' files were not compared with those
of earlier runs.

