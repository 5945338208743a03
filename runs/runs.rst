..
   ---------------------------------------------------------------------------
   runs.rst  Table of flow runs
   ---------------------------------------------------------------------------

====
Runs
====

1 Table
=======

Each run of the flow that decided something is listed below with the commit it
ran on. Slack is at the slow corner with 5% derates and the setup uncertainty,
for ``clk`` unless the record says otherwise. Placed figures use estimated wires
and ideal clocks. Area is the standard-cell area with scan flops over the
placement rows. The records beside this file give the paths, the diagnosis and
the fix.

===  ===========  ========  ================  ========  ========  ========  ========  ===  ===============
run  level        commit    stage reached     WNS (ns)  TNS (ns)  hold(ns)  overflow  DRC  area (um2, %)
===  ===========  ========  ================  ========  ========  ========  ========  ===  ===============
r01  rsdec        bf61291   global placement  -1.236    -26.94    not run   not run   n/a  675,400, 50.0
r01  rsdec_final  bf61291   global placement  -1.409    -20.25    not run   not run   n/a  677,637, 50.2
r02  rsdec        none      sign-off          +0.480    0         +0.109    0         0    812,924, 60.7
r03  rsdec        c7741aa   sign-off          +0.399    0         +0.119    0         0    850,017, 56.0
r03  rsdec_final  c7741aa   sign-off          +0.443    0         +0.118    0         0    851,492, 56.1
r05  rsdec        a3bd855   slack, drc        +0.438    0         +0.049    0         0    831,999, 54.8
r05  rsdec_final  a3bd855   slack, drc        +0.408    0         +0.081    0         0    835,548, 55.0
r06  rsdec        f71035f   sign-off          +0.438    0         +0.049    0         0    831,999, 54.8
r06  rsdec_final  f71035f   sign-off          +0.408    0         +0.081    0         0    835,548, 55.0
r07  rsdec        89d75bf   release           +0.438    0         +0.049    0         0    831,999, 54.8
r07  rsdec_final  89d75bf   release           +0.408    0         +0.081    0         0    835,548, 55.0
r08  rsdec        5c1b6f3   sign-off          +0.438    0         +0.049    0         0    831,999, 54.8
r08  rsdec_final  5c1b6f3   sign-off          +0.408    0         +0.081    0         0    835,548, 55.0
r08  rsdec_eco1   f0259ce   ECO, sign-off     +0.438    0         +0.070    0         0    836,366, 55.1
r08  final_eco1   f0259ce   ECO, sign-off     +0.408    0         +0.078    0         0    839,497, 55.3
r09  rsdec        8f092dc   release           +0.438    0         +0.049    0         0    831,999, 54.8
r09  rsdec_final  8f092dc   release           +0.408    0         +0.081    0         0    835,548, 55.0
r09  rsdec_eco1   8f092dc   release           +0.438    0         +0.070    0         0    836,366, 55.1
r09  final_eco1   8f092dc   release, equiv    +0.408    0         +0.078    0         0    839,497, 55.3
r10  rsdec_160    none      global placement  -1.887    -150.27   not run   not run   n/a  759,306, 50.0
r11  rsdec_160    ea89fbe   route, sign-off   +0.176    0         +0.085    0         0    n/a
r11  final_160    ea89fbe   route, sign-off   +0.107    0         +0.052    0         0    n/a
r12  rsdec_160    da33525   route, sign-off   +0.234    0         +0.052    0         n/a  n/a
r12  final_160    da33525   route, sign-off   +0.258    0         +0.069    0         n/a  n/a
r13  rsdec_160    fcef2e8   route, sign-off   +0.159    0         +0.079    0         n/a  n/a
r13  final_160    fcef2e8   route, sign-off   +0.144    0         +0.080    0         n/a  n/a
r14  rsdec_160    8f04b8e   sign-off          +0.261    0         +0.064    0         0    853,530, 56.2
r14  final_160    8f04b8e   sign-off          +0.257    0         +0.066    0         0    852,126, 56.1
r15  rsdec        d390243   release           +0.438    0         +0.049    0         0    831,999, 54.8
r15  rsdec_final  d390243   release           +0.408    0         +0.081    0         0    835,548, 55.0
r15  rsdec_eco1   d390243   release           +0.438    0         +0.070    0         0    836,366, 55.1
r15  final_eco1   d390243   release, equiv    +0.408    0         +0.078    0         0    839,497, 55.3
r15  rsdec_160    d390243   release           +0.261    0         +0.064    0         0    853,530, 56.2
r15  final_160    d390243   release           +0.257    0         +0.066    0         0    852,126, 56.1
r16  160_spares   5a5721c   sign-off          +0.238    0         +0.064    0         0    872,148, 57.5
r16  f160_spares  5a5721c   sign-off          +0.138    0         +0.070    0         0    877,446, 57.8
r17  160_eco2     399418f   ECO, slack        +0.238    0         +0.064    0         0    872,148, 57.5
r18  160_eco2     399418f   ECO, sign-off     +0.238    0         +0.064    0         0    872,148, 57.5
r18  f160_eco2    399418f   ECO, goals        +0.138    0         +0.070    0         0    877,446, 57.8
r19  rsdec        38e7763   release           +0.438    0         +0.049    0         0    831,999, 54.8
r19  rsdec_final  38e7763   release           +0.408    0         +0.081    0         0    835,548, 55.0
r19  rsdec_eco1   38e7763   release           +0.438    0         +0.070    0         0    836,366, 55.1
r19  final_eco1   38e7763   release, equiv    +0.408    0         +0.078    0         0    839,497, 55.3
r19  rsdec_160    38e7763   release           +0.261    0         +0.064    0         0    853,530, 56.2
r19  final_160    38e7763   release           +0.257    0         +0.066    0         0    852,126, 56.1
r19  160_spares   38e7763   release           +0.238    0         +0.064    0         0    872,148, 57.5
r19  f160_spares  38e7763   release, views    +0.138    0         +0.070    0         0    877,446, 57.8
r19  160_eco2     38e7763   release           +0.238    0         +0.064    0         0    872,148, 57.5
r19  f160_eco2    38e7763   release, views    +0.138    0         +0.070    0         0    877,446, 57.8
r20  rsdec        7b727b5   release           +0.438    0         +0.049    0         0    831,999, 54.8
r20  rsdec_final  7b727b5   release           +0.408    0         +0.081    0         0    835,548, 55.0
r20  rsdec_eco1   7b727b5   release           +0.438    0         +0.070    0         0    836,366, 55.1
r20  final_eco1   7b727b5   release, equiv    +0.408    0         +0.078    0         0    839,497, 55.3
r20  rsdec_160    7b727b5   release           +0.261    0         +0.064    0         0    853,530, 56.2
r20  final_160    7b727b5   release           +0.257    0         +0.066    0         0    852,126, 56.1
r20  160_spares   7b727b5   release           +0.238    0         +0.064    0         0    872,148, 57.5
r20  f160_spares  7b727b5   release           +0.138    0         +0.070    0         0    877,446, 57.8
r20  160_eco2     7b727b5   release           +0.238    0         +0.064    0         0    872,148, 57.5
r20  f160_eco2    7b727b5   release           +0.138    0         +0.070    0         0    877,446, 57.8
r21  160_spares   6eeea99   sign-off          +0.142    0         +0.046    0         0    879,988, 58.0
r21  f160_spares  d24dc25   sign-off          +0.208    0         +0.075    0         0    877,939, 57.9
r21  160_eco2     6eeea99   ECO, sign-off     +0.142    0         +0.046    0         0    879,988, 58.0
r21  f160_eco2    6eeea99   ECO, sign-off     +0.208    0         +0.075    0         0    877,939, 57.9
r22  rsdec        e02224f   release           +0.438    0         +0.049    0         0    831,999, 54.8
r22  rsdec_final  e02224f   release           +0.408    0         +0.081    0         0    835,548, 55.0
r22  rsdec_eco1   e02224f   release           +0.438    0         +0.070    0         0    836,366, 55.1
r22  final_eco1   e02224f   release           +0.408    0         +0.078    0         0    839,497, 55.3
r22  rsdec_160    e02224f   release           +0.261    0         +0.064    0         0    853,530, 56.2
r22  final_160    e02224f   release           +0.257    0         +0.066    0         0    852,126, 56.1
r22  160_spares   e02224f   release, views    +0.142    0         +0.046    0         0    879,988, 58.0
r22  f160_spares  e02224f   release           +0.208    0         +0.075    0         0    877,939, 57.9
r22  160_eco2     e02224f   release, views    +0.142    0         +0.046    0         0    879,988, 58.0
r22  f160_eco2    e02224f   release           +0.208    0         +0.075    0         0    877,939, 57.9
r24  rsdec        58bf00b   release           +0.438    0         +0.049    0         0    831,999, 54.8
r24  rsdec_final  58bf00b   release           +0.408    0         +0.081    0         0    835,548, 55.0
r24  rsdec_eco1   58bf00b   release           +0.438    0         +0.070    0         0    836,366, 55.1
r24  final_eco1   58bf00b   release           +0.408    0         +0.078    0         0    839,497, 55.3
r24  rsdec_160    58bf00b   release           +0.261    0         +0.064    0         0    853,530, 56.2
r24  final_160    58bf00b   release           +0.257    0         +0.066    0         0    852,126, 56.1
r24  160_spares   58bf00b   release           +0.142    0         +0.046    0         0    879,988, 58.0
r24  f160_spares  58bf00b   release           +0.208    0         +0.075    0         0    877,939, 57.9
r24  160_eco2     58bf00b   release           +0.142    0         +0.046    0         0    879,988, 58.0
r24  f160_eco2    58bf00b   release           +0.208    0         +0.075    0         0    877,939, 57.9
r25  compact      7ac2146   global route      +0.581    0         +0.062    5         n/a  863,444, 76.6
r25  f_compact    7ac2146   global route      +0.571    0         +0.073    9         n/a  866,837, 76.9
r26  compact      94edcef   sign-off          +0.316    0         +0.073    17        0    850,874, 75.5
r26  f_compact    94edcef   sign-off          +0.062    0         +0.055    1         0    848,036, 75.3
r27  compact      e3e0bef   release           +0.316    0         +0.073    17        0    850,874, 75.5
r27  f_compact    e3e0bef   release           +0.062    0         +0.055    1         0    848,036, 75.3
r28  rsdec        dce597c   sign-off          +0.518    0         +0.037    2         0    832,847, 54.9
r28  rsdec_final  dce597c   sign-off, goals   +0.270    0         +0.038    1         0    833,970, 54.9
r28  rsdec_eco1   1b1f0ab   sign-off          +0.503    0         +0.054    0         0    837,599, 55.2
r28  final_eco1   1b1f0ab   sign-off, goals   +0.168    0         +0.077    0         0    839,025, 55.3
r28  rsdec_160    eb5985f   sign-off          +0.129    0         +0.065    4         0    845,724, 55.7
r28  final_160    eb5985f   sign-off, goals   +0.215    0         +0.066    17        0    855,955, 56.4
r28  160_spares   dce597c   sign-off          +0.082    0         +0.050    9         0    876,627, 57.8
r28  f160_spares  b0f9960   sign-off, goals   +0.210    0         +0.062    8         0    881,199, 58.1
r28  160_eco2     dce597c   sign-off          +0.082    0         +0.050    0         0    876,627, 57.8
r28  f160_eco2    b0f9960   frozen, goals     +0.210    0         +0.062    0         0    881,199, 58.1
r28  compact      dce597c   sign-off          +0.243    0         +0.060    1         0    849,618, 75.4
r28  f_compact    dce597c   sign-off, goals   +0.483    0         +0.059    18        0    854,667, 75.8
r29  rsdec        99d1f43   sign-off          +0.468    0         +0.074    1         0    834,002, 54.9
r29  rsdec_final  99d1f43   sign-off          +0.630    0         +0.072    1         0    891,188, 58.7
r29  rsdec_eco1   99d1f43   sign-off          +0.474    0         +0.073    0         0    837,950, 55.2
r29  final_eco1   99d1f43   sign-off          +0.630    0         +0.073    0         0    895,082, 59.0
r29  rsdec_160    99d1f43   sign-off          +0.143    0         +0.073    2         0    849,152, 55.9
r29  final_160    99d1f43   sign-off          +0.179    0         +0.089    4         0    917,061, 60.4
r29  160_spares   99d1f43   sign-off          +0.128    0         +0.026    1         0    875,374, 57.7
r29  f160_spares  99d1f43   sign-off          +0.197    0         +0.081    2         0    947,494, 62.4
r29  160_eco2     99d1f43   sign-off          +0.128    0         +0.026    0         0    875,374, 57.7
r29  f160_eco2    99d1f43   sign-off          +0.197    0         +0.081    0         0    947,494, 62.4
r29  compact      99d1f43   sign-off          +0.174    0         +0.076    8         0    849,791, 75.4
r29  f_compact    99d1f43   sign-off          +0.353    0         +0.068    15        0    911,961, 80.9
r30  rsdec_final  9abe122   sign-off          +0.550    0         +0.064    32        0    899,505, 59.3
r30  final_eco1   9abe122   sign-off          +0.097    0         +0.064    0         0    903,731, 59.5
r30  final_160    d9a7a8c   sign-off          +0.068    0         +0.069    4         0    915,864, 60.3
r30  f160_spares  d9a7a8c   sign-off          +0.113    0         +0.067    4         0    944,261, 62.2
r30  f160_eco2    d9a7a8c   sign-off          +0.113    0         +0.067    0         0    944,261, 62.2
r30  f_compact    d9a7a8c   sign-off          +0.188    0         +0.060    62        0    918,770, 81.5
===  ===========  ========  ================  ========  ========  ========  ========  ===  ===============

Routed rows give sign-off's slack from extracted wires (setup at the slow corner, hold
at the fast one), the router's overflow and sign-off's DRC count. Rows r11 to r13 of the
160 MHz grade (``rsdec_160`` and ``final_160``, which is ``rsdec_final_160``, at 6.25 ns)
give the routing stage's own slack instead, since their sign-off runs failed on checks
that stopped or were cut short before all figures were written, and ``runs/r11_grade_closure.rst``
says which. Run r10 ran on a working tree that no commit holds (``runs/r10_grade_trial.rst``). In routed rows the area
includes clock buffers, hold buffers and antenna diodes. Run r02 ran on a working tree
that no commit holds. The ECO rows of r08 start from the routed layouts of release 1.0,
and ``final_eco1`` is ``rsdec_final_eco1``, whose equivalence check stays open. Placed rows give the synthesized cell area with scan flops over the
rows, routed rows the placed area over the rows. In r16, ``160_spares`` and ``f160_spares``
are ``rsdec_160_spares`` and ``rsdec_final_160_spares``, whose area includes the spare
cells (``runs/r16_spares.rst``). ``160_eco2`` and ``f160_eco2`` are the ECO 2 levels
``rsdec_160_eco2`` and ``rsdec_final_160_eco2`` (``runs/r17_eco2.rst``), whose run r18
of the final revision failed only the bound on rerouted nets. Run r19 is release 1.3's
first release run: every level gave its expected verdict and the same layouts as before,
and ``make views-check`` failed on ``f160_spares`` and ``f160_eco2``
(``runs/r19_release.rst``). Run r20 repeated r19's verdicts and figures on the release
commit 7b727b5, and was stopped before its own checks and views read-back ended
(``runs/excerpts/r20_release.txt``). Run r21 is the recorded sign-off of the spares and
ECO 2 levels with the corrected spare map; its ``f160_spares`` run was stopped by the
machine's memory limit with four runs side by side and run again alone on commit
d24dc25, which its row gives (``runs/r21_reach_reference.rst``). Run r22 is release 1.3.1's
release run: every level gave SIGNOFF PASS, and ``make views-check`` failed on
``160_spares`` and ``160_eco2`` on the joint-input bound (``runs/r22_release.rst``). Run
r24 is release 1.3.1's second release run, on the commit that replaces that bound by the
hold check at the port budgets (``runs/r23_joint_input.rst``): every level gave SIGNOFF
PASS on r22's files, and ``make signoff`` ended with exit status 0
(``runs/r24_release.rst``). Run r25 is the trial of release 1.4's compact derivative,
``compact`` and ``f_compact`` being ``rsdec_compact`` and ``rsdec_final_compact``, taken
through global route only; its area is the placed cell area after global-route repair
over the rows, and its overflow counts tiles over capacity by one track
(``runs/r25_compact_trial.rst``). Run r26 closed both compact levels and recorded their
sign-off; its overflow counts gcell edges one track over the capacity that global route
leaves the detailed router, none of them short of tracks (``runs/r26_compact_closure.rst``). Run r27
is release 1.4's release run: all twelve levels gave SIGNOFF PASS, the ten released
levels on r22's files and the compact levels on r26's, and ``make signoff`` ended with
exit status 0 (``runs/r27_release.rst``); its rows for the ten released levels are those
of r24. Run r28 signed off every level laid out again from the RTL with the APB mends and
the clustered workload, each on the commit that its row names (``runs/r28_release15.rst``);
its overflow counts gcell edges one track over the capacity that global route leaves
the detailed router, none short of tracks, and the ECO rows give the edit session's
own overflow. The final revision's rows were not signed off: their throughput goal was
open. Run r29 signed off every level laid out again from the RTL with the final
revision's throughput mended (``runs/r29_throughput.rst``). Its layouts were built level
by level from commit 99d1f43 into an empty build folder, and its rows count overflow as
r28's do. Run r30 laid out and signed off the six final levels again after the
speculative-trial mend, and counts overflow as r28's do (``runs/r30_certain_workload.rst``);
the base levels' rows of r29 stand for the same netlists.

2 Other records
===============

The following records cover runs of single checks rather than of the flow.

=====================  ========  ==========================================================
record                 commit    subject
=====================  ========  ==========================================================
r04_mutation_reading   df6b0a6   the mutants check's run with no mutant, its cause and fix
r05_own_checks         b693dd9   each own check on faulty copies of its input
r05_views              8f8af74   the hand-off views and their read-back in other tools
r06_signoff            89d75bf   the recorded sign-off run and the release run
r08_eco_reserve        8f092dc   the check reserve ECO, its trial, its recorded run and release
r23_joint_input        fcd0537   the joint-input effect at out_ready and the hold budget check
=====================  ========  ==========================================================

