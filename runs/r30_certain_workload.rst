..
   ---------------------------------------------------------------------------
   r30_certain_workload.rst  Final workload with certain erasures and errors
   ---------------------------------------------------------------------------

=============================================================
r30: final workload with certain erasures and errors, mend
=============================================================

1 Run
=====

The bench runs of section 2 are the simulator on the RTL and bench of the tree, one
test at a time (``+test=workload``, ``+test=reserve``, and the other tests of both
revisions), on commits c337cda (RTL before the mend) and e3b48e8. The cycle counts of the
Chien unit come from the same bench with a probe module bound into ``rsdec_chien`` and
``rsdec_sequencer`` (kept outside the tree). The six levels of the final revision were
then laid out again (``make LEVEL=L final``, 4 threads, in the build folder of run r29)
and signed off with the record option (``make signoff-L SIGNOFF_JOBS=3
SIGNOFF_ARGS=--record``, three levels side by side): ``rsdec_final_160``,
``rsdec_final_160_spares``, ``rsdec_final_160_eco2`` and ``rsdec_final_compact`` from
commit d9a7a8c, and ``rsdec_final`` and ``rsdec_final_eco1`` from commit 9abe122 after
the first ECO 1 run missed its size goals (section 4). The six levels of the base
revision were not laid out or signed off again; section 6 gives the reason.

2 Workload and throughput
=========================

The final revision's workload set (``set_workload`` in ``model/gen_vectors.py``,
commit 7dec2ae) holds 48 windows of 16 codewords. The last codeword of every window
needs all nine trials. The other 15 decode at trial 0, in three runs of 16 windows:
the former mix (8 errors in one group, or 16 wrong code-0 symbols in two adjacent
groups), then 2 wrong code-0 symbols followed by 7 errors, then 14 wrong code-0
symbols, each run's symbols in two adjacent search groups at a random place. The first
16 windows are those of the former 512-codeword set. The base revision's set is
unchanged, byte for byte. The final reserve workload at R = 2 (``eco/model.patch``)
takes the same three runs with 14 certain erasures or 7 errors, 2 certain erasures
and 6 errors, and 12 certain erasures.

The figure is the bench's ``cycles_per_codeword``, the worst window of 16 codewords;
the mean over the whole set is given beside it.

==============================================  ===========  ===========
run                                             worst        mean
==============================================  ===========  ===========
final workload, RTL of c337cda                  67.06        62.16
final workload, RTL of e3b48e8                  60.00        60.00
final reserve workload at R = 2, c337cda        60.00        60.00
final reserve workload at R = 2, e3b48e8        60.00        60.00
base workload, both                             60.00        60.00
==============================================  ===========  ===========

The workload run on the former RTL misses the bound of 60 in the second and third
runs of windows, as the throughput condition requires it to, so the workload run with
its figure is the test of the fault. The reserve workload at R = 2 met the bound before
the mend as well: under the reserve trial 0 takes two fewer wrong symbols, and the
sequencer's list wait did not exceed the window's spare cycles there.

3 Cause and mend
================

A speculative trial of the oldest codeword waited while a descriptor was loading only
until that descriptor's head was in. Trial 0 of a codeword with certain erasures also
needs its ranked list, which comes about 12 cycles later, so the speculative trial
started in that gap and held the array until the oldest codeword was resolved. The
sequencer now holds a speculative trial until the loading codeword can start its trial
0 or its fail entry (``rtl/rsdec_sequencer.sv``, commit e3b48e8). In the base revision
trial 0 needs only the head, and the expression keeps the former one there.

The probe gives, as a mean per window over the steady windows (1 to 14, 17 to 30 and 33
to 46 of the final revision's runs; 1 to 30 in the base revision), the cycles in which
the Chien unit waits for a trial while a descriptor is complete or loading, and those in
which it waits for input:

==============================================  ===============  ===============
run of windows                                  waits for K      waits for input
==============================================  ===============  ===============
final, mix, c337cda                             45 (at most 83)  93
final, 2 certain erasures and 7 errors, c337cda 211 (224)        0
final, 14 certain erasures, c337cda             167 (197)        0
final, mix, e3b48e8                             10 (24)          123
final, 2 certain erasures and 7 errors, e3b48e8 51 (65)          101
final, 14 certain erasures, e3b48e8             20 (33)          93
base, e3b48e8                                   11 (12)          66
==============================================  ===============  ===============

The search cycles and stalls of each run are given in doc/plan.rst, section 5.2. The
first-trial latency stays 64 cycles in the final revision and 58 in the base. All
twelve tests of both revisions pass on the simulator with the mended RTL, and the
reserve test passes on the final revision's ECO 1 bench.

Runs with other trial-0 codewords used a copy of the generator outside the tree, with
48 windows whose last codeword needs nine trials. Each gave 60.00 cycles per codeword:

* 1 to 15 certain erasures drawn for each codeword, with as many errors as trial 0
  takes, in two adjacent groups (seeds 1, 2 and 5);
* the same with fewer errors, drawn from 0 up to that number (seed 3);
* 1 to 15 certain erasures with their errors scattered over the codeword (seed 4).

Synthesis of the base levels ``rsdec``, ``rsdec_eco1``, ``rsdec_160``,
``rsdec_160_spares``, ``rsdec_160_eco2`` and ``rsdec_compact`` from the mended tree,
into a separate build folder, gives netlists identical byte for byte to those of run
r29. ``rsdec_final`` synthesizes to 46,972 cells with 6,246 registers (46,933 before).

4 Flow on the new layouts
=========================

* ECO 2 on ``rsdec_final_160_spares`` stopped at its driver check, since the
  synthesized net names changed. Its failed-counter increment and ID select are now
  ``_07293_`` and ``_07076_`` (commit d9a7a8c). The ECO passes the mask check with
  Metal2 to Metal4 and Via1 to Via3 changed and reroutes 11 nets: the ten whose pins
  change and one net of the scan enable tree that the router moved.
* The first ``rsdec_final`` layout ended with hold at the fast corner's extracted wires
  at +0.042 ns, under the flow's margin of 0.05 ns, because only the base revision's
  level repaired on the corners' wires in its final stage. It signed off (setup +0.550
  ns, hold +0.038 ns, 64.4 mW), but ECO 1 on it padded some 280 input paths besides its
  own (329 hold buffers for 4 endpoints), so ``rsdec_final_eco1`` added 600 cells and
  rerouted 1,228 nets against its goals of 450 and 1,100, and failed sign-off on goals
  alone. Its frozen check had first failed on run r29's names of the 17 removed gates,
  which commit 705b4a0 replaced. ``rsdec_final`` now takes ``flow/base_level.tcl`` as
  ``rsdec`` does (commit 9abe122), whose final stage added 328 hold buffers and ended at
  +0.085 ns on those wires, and ECO 1 was run again on that layout.
* Global route leaves more gcell edges over the capacity that it keeps for the detailed
  router, most by one track: 32 on ``rsdec_final`` (1 in run r29), 4 on ``rsdec_final_160``
  and on ``rsdec_final_160_spares``, and 62 on ``rsdec_final_compact`` (15). All have
  free tracks, and detailed routing ends with no violation on every level.
* ``make check-floorplan`` with the spare reach on the routed layout passes on all six
  levels: ``rsdec_final`` fills 53.9% of the rows; ``rsdec_final_160_spares`` has 135
  modules, design cells within 103.4 um and control registers within 84.6 um;
  ``rsdec_final_compact`` fills 72.7% of the slot's rows with 103 modules, 102.7 um and
  81.7 um.

5 Sign-off
==========

The verdicts and main figures of run r30 are given in the next table. Setup is at the
slow corner and hold at the fast one, in ``func``, power at the typical corner on the
workload, and cycles is the bench's ``cycles_per_codeword``.

==========================  =======================  ==========  =========  =======  ======  ======
level                       verdict                  setup (ns)  hold (ns)  power    IR VDD  cycles
==========================  =======================  ==========  =========  =======  ======  ======
``rsdec_final``             SIGNOFF PASS, 30 passed  +0.550      +0.064     64.4 mW  0.70%   60.00
``rsdec_final_eco1``        SIGNOFF PASS, 30 passed  +0.097      +0.064     64.7 mW  0.70%   60.00
``rsdec_final_160``         SIGNOFF PASS, 30 passed  +0.068      +0.069     73.5 mW  0.81%   60.00
``rsdec_final_160_spares``  SIGNOFF PASS, 30 passed  +0.113      +0.067     74.7 mW  0.84%   60.00
``rsdec_final_160_eco2``    SIGNOFF PASS, 30 passed  +0.113      +0.067     74.7 mW  0.84%   60.00
``rsdec_final_compact``     SIGNOFF PASS, 30 passed  +0.188      +0.060     65.6 mW  0.94%   60.00
==========================  =======================  ==========  =========  =======  ======  ======

Every final level gave SIGNOFF PASS with no pending row. ``rsdec_final_eco1`` adds 325
cells, removes 17 and reroutes 633 nets (goals 450, 25 and 1,100); ``rsdec_final_160_eco2``
adds, removes, moves and resizes no cell and reroutes 11 nets (goal 11). The first-trial
latency is 64 cycles on every final level. Setup on ``rsdec_final_eco1`` is the thinnest
of the final 140 MHz levels, from ``u_sequencer.next_slot[1]`` to the new register
``u_sequencer.ctx_reserve[0]``. The first run of ``rsdec_final`` on the layout of commit
d9a7a8c also passed (+0.550 ns, +0.038 ns, 64.4 mW), and the first run of
``rsdec_final_eco1`` failed on goals alone (section 4). Excerpts of every log, these two
included, are in ``runs/excerpts/r30_signoff.txt``. The figures of the final levels in
``runs/signoff.csv`` are this run's; the power and IR-drop figures follow the new
workload's activity.

On these layouts ``make check-floorplan`` with the spare reach, ``make checks`` and
``make check-negatives`` passed on all six final levels, ``make distribution
distribution-negatives`` on ``rsdec_final_compact``, ``make eco-registers
eco-reference-negative eco-reference-equiv eco-equiv`` on ``rsdec_final_eco1``, and
``make mask-check eco2-registers eco2-equiv`` on ``rsdec_final_160_eco2``.

6 Base levels, CI and what was not run
======================================

The base levels were not laid out or signed off again. Their synthesized netlists from
this tree are identical to run r29's (section 3), the flow repeats exactly at a fixed
thread count, and their bench vectors and expected outputs are unchanged, byte for byte,
so their layouts and run r29's sign-off stand. The bench that they share with the final
revision changed only in the size of its line buffer. CI (``.ci/run``, empty HOME, fresh
clone of commit 9abe122) passed in 1,629 s at nice 19 beside two sign-off runs, the
flows of section 4 and the own checks; its bench runs of ``rsdec``, ``rsdec_eco1`` and
``rsdec_160_eco2`` passed with 60 cycles per codeword and a first-trial latency of 58,
as in run r29.

The release run, one ``make signoff`` from a fresh clone as a single target, and ``make
views views-check`` were not run.
