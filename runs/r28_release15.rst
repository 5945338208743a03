..
   ---------------------------------------------------------------------------
   r28_release15.rst  APB mends, clustered workload and new layouts
   ---------------------------------------------------------------------------

==========================================================
r28: APB mends, clustered workload and new layouts
==========================================================

1 Run
=====

The bench runs below are ``signoff run signoff/L.toml --only lock,design,bench`` and,
for the stall counts, the same bench built with a probe module bound into ``rsdec``
that counts the Chien unit's cycles by cause (kept outside the tree). Every level was
then laid out again from the new RTL (``make LEVEL=L final``, 4 threads) and signed off
with the record option (``make signoff-L SIGNOFF_ARGS=--record``, ``-j 3`` or ``-j 4``,
three levels side by side) on commits dce597c to b0f9960, each level on the commit
that its row in ``runs/runs.rst`` names. With four runs side by side the machine's
memory limit stopped two of them, three more were stopped with them by hand, and a run
of the views target emptied one sign-off folder. Each of those levels was signed off
again from the start, three at a time.

2 APB faults
============

The testbench gained cases written from the interface document, sections 6.2, 7 and
8.3. On the RTL of release 1.4 they failed in both revisions:

.. code-block:: text

   test=apb:    BENCH FAIL STATUS reads 00000001 (slverr 0) just after a CONTROL write, expected 00000003
   test=apb:    BENCH FAIL trials codeword 8 output beat 0: status 2249 expected 0000
   test=resets: BENCH FAIL STATUS reads 00000000 (slverr 0) just after presetn with the core waiting for its configuration, expected 00000002
   test=resets: BENCH FAIL STATUS reads 00000000 (slverr 0) just after a presetn pulse of 0.30 cycles, expected 00000003
   test=resets: BENCH FAIL read of FAILED under traffic ended with apb_slverr

STATUS[1] showed only the core's own flag, so a value that was still dirty, requested
or acknowledged on the APB side, or wanted by a core after its reset, read as applied.
It now also holds for those four states. The first access after ``presetn`` started
before the synchronizers showed the core, so it now starts two ``pclk`` edges after the
release, when they do. Waiting for the third edge, as the acknowledge logic does, made
the ID read of the bypass test take 5 cycles against its bound of 4. After the mend the
bench passes on the base, final, ECO 1 and ECO 2 levels.

3 Throughput
============

The workload set now holds the mix of doc/plan.rst, section 11, in which every trial
that reaches the search has its roots in one or two search groups. The figure is the
worst window of 16 codewords, which the bench prints as ``cycles_per_codeword``; the
mean over all 512 codewords is given beside it.

==============================  ============  ============  ============  ============
workload                        base, worst   base, mean    final, worst  final, mean
==============================  ============  ============  ============  ============
release 1.4 (random positions)  60.00         60.00         60.00         60.00
clustered roots (this run)      60.00         60.00         69.19         63.97
==============================  ============  ============  ============  ============

The probe splits the Chien unit's cycles in the clustered run as follows, per window of
16 codewords:

==============================================  ==========  ==========
cycles per window                               base        final
==============================================  ==========  ==========
search cycles advancing                         726         731
stalled: more than two roots in a search cycle  73          97
stalled: correction queue full                  13          50
==============================================  ==========  ==========

With 6 cycles of loading, distance sum and verdict for each of a window's 24 trials, a
window takes 956 cycles in the base revision and 1,022 in the final one, against 960
(doc/plan.rst, section 5.2). The final figure matches the measured mean of 63.97
cycles per codeword. A trial-0 codeword with 16
certain erasures in two adjacent groups costs the search about 6 cycles for its roots
and 7 for the queue. Three changes were tried on the bench and none reaches 60 in the
worst window:

=================================================  ============  ============
change (final revision)                            worst window  mean
=================================================  ============  ============
none                                               69.19         63.97
correction queue of 16 or 32 entries               67.50         61.04
P = 10, queue of 32                                60.50         60.08
P = 12, queue of 8, 16 or 32                       60.19         60.01
=================================================  ============  ============

With the deeper queue the roots' stall of 97 cycles a window remains. At P = 12 the
search is idle a third of the time, waiting for the sequencer, and one window still
loses 3 cycles. None of these was kept, so the design is unchanged here and the miss
stands in ``tb/pending`` under ``rsdec_final*:goals:bench_max_cycles_per_codeword``.
Meeting 60 needs the search to keep scanning while the roots of a search cycle leave,
and a queue that takes a burst of 16 corrections, which was not built.

4 Flow on the new layouts
=========================

* ``rsdec_160`` ended the route stage with two setup ends at -0.126 ns at the slow
  corner (``u_chien.status_ahead[1]`` to ``u_list_1``, and the trial queue to
  ``u_chien.psi_scaled``). The grade levels now repair on the corners' extracted wires
  in the final stage (``flow/grade/level.tcl``).
* Sign-off of ``rsdec_final_160`` and then of ``rsdec_final_160_spares`` failed one slack
  item: in shift mode ``pt_rst_n`` reaches the pass-through flops through the reset
  bypass and a chain of some 35 buffers that repair had put on the reset net, and
  missed its 7.142 ns bound by 0.054 ns (6 endpoints) and 0.169 ns (13 endpoints). Both
  grade levels and ``rsdec_final_160_spares`` now build each reset net's tree by place
  and keep it from repair, as the compact levels do, and the slack check then passes
  all 39 items (``signoff run --only slack``). ``rsdec_160_spares`` met the bound
  without the trees and keeps the spares flow, so its ECO 2 layout stands.
* The spares and compact levels' placement script changed with the reset trees. Built
  again into an empty build folder, ``rsdec_160_spares``, ``rsdec_final_160_spares`` (before
  its own change), ``rsdec_compact`` and ``rsdec_final_compact`` gave the same placed and
  routed DEF files, byte for byte.
* The check reserve ECO could not open its edit session on ``rsdec``'s routed layout: a
  diode that the detailed router had added was missing from its net's global route. The
  ECO now builds the global routes of its start layout again first. Its own post-route
  repair then left two pins of a copied gate at 2.59 ns of slew against 2.51 ns at the
  slow corner, so the ECO repairs once more on the corners' extracted wires.
* ECO 2 names two nets of each spares level's netlist. They were found again on the new
  layouts from their drivers and the registers that they feed (``_03255_`` and
  ``_03063_`` in the base revision, ``_03345_`` and ``_03145_`` in the final one), and
  the stage checks them against their drivers before the edit.

5 Sign-off
==========

The verdicts and main figures of run r28 are given in the next table. Setup is at the
slow corner and hold at the fast one, in ``func``, power at the typical corner on the
workload, and cycles is the bench's ``cycles_per_codeword``.

==========================  =======================  ==========  =========  =======  ======  ======
level                       verdict                  setup (ns)  hold (ns)  power    IR VDD  cycles
==========================  =======================  ==========  =========  =======  ======  ======
``rsdec``                   SIGNOFF PASS, 29 passed  +0.518      +0.037     61.1 mW  0.68%   60.00
``rsdec_final``             SIGNOFF OPEN, 29 passed  +0.270      +0.038     58.5 mW  0.64%   69.19
``rsdec_eco1``              SIGNOFF PASS, 30 passed  +0.503      +0.054     61.4 mW  0.68%   60.00
``rsdec_final_eco1``        SIGNOFF OPEN, 29 passed  +0.168      +0.077     58.8 mW  0.64%   69.19
``rsdec_160``               SIGNOFF PASS, 30 passed  +0.129      +0.065     68.3 mW  0.66%   60.00
``rsdec_final_160``         SIGNOFF OPEN, 29 passed  +0.215      +0.066     66.5 mW  0.74%   69.19
``rsdec_160_spares``        SIGNOFF PASS, 30 passed  +0.082      +0.050     70.8 mW  0.71%   60.00
``rsdec_final_160_spares``  SIGNOFF OPEN, 29 passed  +0.210      +0.062     67.7 mW  0.75%   69.19
``rsdec_160_eco2``          SIGNOFF PASS, 30 passed  +0.082      +0.050     70.8 mW  0.71%   60.00
``rsdec_final_160_eco2``    SIGNOFF FAIL, 28 passed  +0.210      +0.062     67.7 mW  0.75%   69.19
``rsdec_compact``           SIGNOFF PASS, 29 passed  +0.243      +0.060     61.9 mW  0.71%   60.00
``rsdec_final_compact``     SIGNOFF OPEN, 29 passed  +0.483      +0.059     60.2 mW  0.67%   69.19
==========================  =======================  ==========  =========  =======  ======  ======

The five OPEN levels fail only the throughput goal, which stands in ``tb/pending``.
``rsdec_final_160_eco2`` fails its frozen check as well: ECO 2 routes the ID decode net
``_03145_`` again, which carries Metal5 on the new spares layout, and the router added
one Via4 on it (``fail layer/Via4: 1 changes: _03145_``), so ``make mask-check`` fails
there too. ``rsdec_eco1`` first failed its size goal with 461 added cells, 58 of them
hold buffers from the corner repair, and passes with 403 after commit 1b1f0ab. Excerpts
of every level's log are in ``runs/excerpts/r28_signoff.txt``. The own checks, their
faulty inputs, ``make distribution`` and the ECO 1 and ECO 2 checks passed on the layouts
signed off here, but for that mask comparison.

6 Not run
=========

The hand-off views and their read-back (``make views views-check``) were not run on these
layouts; a start of the views target was stopped, since it rewrites each level's sign-off
folder. No release run and no clean ``make signoff`` from a fresh clone were made, and
no level of the final revision was mended for throughput. CI passed on commit dce597c in
57 minutes beside three sign-off runs, and on commit b8d8411 in 11.4 minutes alone.
