===========================
sesheke-rsdec design review
===========================

1 Result
========

The plan was reviewed against the requirements before design work began. The review
worked concrete cases through the plan step by step, recomputed its budgets and reported
only faults that it could show with a failing case. Two of its passes used bit-exact
models of the key-equation array. A second review of the corrected plan found four
further faults. This document keeps the result of both reviews as a short table. Every
fix is part of the specification.

The last column names what covers each row. A bench run is named by its plusarg
(``test=trials``) and runs in both revisions unless the row says otherwise. The model
check is ``model/check_model.py``. Layout findings are covered by flow runs, which are
recorded in ``runs/``.

2 First review
==============

The findings of the first review are listed in the next table.

.. list-table::
   :header-rows: 1
   :widths: 5 42 8 25 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Trial 1 (E = 2) with one error and erasures at positions 17 and 130. Omega_h was
       read from cells 0 to 15, which hold sigma from cell 8 + E up, so both erased
       symbols got wrong values and the trial still passed. Every case with E = 1 to 7,
       and E = 0 with eight errors, decoded wrongly.
     - high
     - Omega_h is read from cells 0 to min(15, 7 + E), the cells above as zero.
     - model check, ``test=trials``, ``test=review``
   * - R2
     - Sixteen wrong symbols among the 16 least reliable. Trial 6 or 7 found a
       low-degree sigma with its roots in range and was taken, which gave a wrong
       codeword marked decoded in 190 of 200 words. Trial 8 (Psi = Gamma) always
       passed, so failure could not be reported.
     - high
     - A candidate must also pass Forney's generalized-distance test. Failure is
       reported when no candidate passes.
     - model check, ``test=beyond``, ``test=review``
   * - R3
     - A trial with E = 12 ended with deg sigma = 1 and L = 2, passed the root count,
       and left a word with non-zero syndromes marked decoded.
     - medium
     - The candidate also needs deg sigma = L and 2L + E <= 16.
     - model check, ``test=review``, ``test=beyond``
   * - R4
     - Codeword A needs trial 2 and codeword B arrives after a 10-cycle input gap while
       the sequencer is busy. The sequencer read B's descriptor at cycle 78, before the
       stalled writer had written words 6 and 7, and used stale values. The descriptor
       had no place for f0.
     - medium
     - A slot's descriptor is used only after ``desc_done``, which follows its last
       word. The descriptor holds f0 and the flags.
     - ``test=gaps``
   * - R5
     - The 1,900 x 950 um outline reached 50% over the core less the bare macros. With
       40 um halos only 704,200 um^2 of rows remained, which is 81% for the base
       netlist, 88% for the final one and over 100% after the clock tree and repair.
     - high
     - Utilization is cell area over the area of the placement rows, which excludes
       macros and halos, and is 50% at RTL freeze. The outline follows from the first
       synthesis.
     - utilization check at first placement, ``runs/``
   * - R6
     - The centre band left 389,900 um^2 for 383,300 um^2 of array, sequencer and
       Chien unit, and the list pair could not fit south-east of the array.
     - high
     - The lists moved to the south gap, and the array is fenced at no more than 65%
       density. The broadcast distance is taken from the real array size.
     - first placement in ``runs/`` (density map, layout picture, worst broadcast
       path)
   * - R7
     - A 60 um set-in less a 40 um halo left 20 um of rows for the pass-through
       registers, one flop per row, so 544 um of column stood against a 177 um
       corridor and both ends of the bus were congested.
     - medium
     - The macros are set in 120 um from the west and east edges, which leaves 80 um
       of rows.
     - placement and global route of the pass-through columns in ``runs/``,
       ``test=passthrough`` for the function
   * - R8
     - The 70 um channel between a reliability pair was all halo, so B_DOUT[0] of
       reliability 0 ran 458 um to the nearest row, 86 fF against the macro's 64 fF
       limit, on 28 nets.
     - medium
     - Pin-facing channels are 120 um wide with 20 um halos on pin edges, which leaves
       80 um of rows.
     - capacitance check of the first routed sign-off run, ``runs/``
   * - R9
     - The last codeword of a burst fails trial 0. The sequencer waited to run trial 0
       of a next codeword that never came, so the codeword never left. Under traffic
       the Chien unit idled 53 cycles instead of 12.
     - medium
     - The sequencer runs the next codeword's trial 0 only when its descriptor is
       complete, and otherwise the speculative trial at once.
     - ``test=gaps``, ``test=workload``
   * - R10
     - A configuration was programmed, then ``rst_n`` alone pulsed in mid-traffic. The
       core returned to its defaults while CONTROL still read the programmed value, and
       no transfer ran again.
     - medium
     - After its reset the core requests the configuration and keeps ``in_ready`` low
       until it has arrived. After ``presetn`` alone the reset value is sent to the
       core.
     - ``test=resets``, ``test=apb``
   * - R11
     - Final revision with f0 = 1 and 15 wrong symbols of low reliability. The trials
       erased 1, 3, ..., 15 positions and all failed, where the base revision corrects
       the word with 16 erasures.
     - medium
     - With odd f0 the last trial erases 16 positions. The case as stated stays beyond
       the generalized distance (U + 2D = 240 + 15r for 15 wrong symbols at code r of
       1 or more), so that trial's candidate is the sent word and is still rejected. A
       word with 8 wrong symbols in ranked entries 8 to 15 decodes at 16 erasures.
     - model check, ``test=review`` in the final revision (certain-erasure cases)

The review also worked through the following and found them sound: the erasure-step
algebra with cells 16 to 24 staying zero, a restore plus two steps equal to a fresh
computation, sigma at cell 8 + E, the power X^16 in Forney's formula for a first root of
alpha^1, Psi formation within 9 - t cycles, the ring and list address maps, the SRAM
datasheet rules, the array step at about 4.4 ns of 7.142 ns, the SRAM read into a
register beyond the halo at about 6.1 ns, the pass-through crossing, the throughput (828
to 900 of 960 cycles in its schedule models, with a ring peak of 8 to 9 slots), the
latency of 27 to 30 + 240/P cycles, the pin counts per edge, the Metal5 tracks over data
0 and the static IR drop.

3 Second review
===============

The findings of the second review are listed in the next table.

.. list-table::
   :header-rows: 1
   :widths: 5 42 8 25 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The distance test summed U over all 240 symbols and rejected correctable words
       at background reliability below 15. An error-free word at code 13 everywhere
       has U = 480 and passed no trial.
     - high
     - U is summed over the 16 ranked entries, symbols outside the list count as code
       15, and trial 0 is accepted without the distance test. Note that trial 0 then
       returns the codeword within eight symbols of the received word even where the
       reliabilities favour another codeword that a later trial would find, as eight-error
       correction requires (model check case).
     - model check, ``test=review``
   * - S2
     - Each slot lay whole in one data macro, so the output's reads of a leaving
       codeword blocked the sequencer's descriptor reads from the same macro for about
       70 cycles per codeword, and the backlog never drained.
     - high
     - The ring is interleaved by word over the four macros, so a stream uses each
       macro one cycle in four and the sequencer's reads fit between the output's.
     - ``test=workload``
   * - S3
     - ``presetn`` alone during a configuration transfer cleared the value that the
       core was still sampling, so the running core could load a mixed configuration.
     - medium
     - The value in flight sits in a holding register that ``presetn`` does not clear
       and that is loaded only while the handshake is idle.
     - ``test=resets``
   * - S4
     - The handling of a partial codeword was undefined: reception after a core reset,
       an early or missing end mark, and a start mark inside a codeword.
     - medium
     - Framing rules define one 60-beat codeword with a framing error for each case,
       discard beats before a start mark, and wait for a start mark after a reset.
     - ``test=framing``, ``test=resets``

4 Check reserve review
======================

The check reserve of release 1.1 (plan, section 13) was reviewed in one pass against
the requirements, the plan and the interface of release 1.0, for ordinary operation,
limits and mode changes, and budgets. The acceptance rule held in every case worked
(R = 0, 1, 2, 8 and 15 with f0 = 1, 6, 15 and 16). The findings are listed in the next
table. The bench runs named here run on the ECO levels ``rsdec_eco1`` and
``rsdec_final_eco1``, whose bench is the patched copy.

.. list-table::
   :header-rows: 1
   :widths: 5 42 8 25 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The register-map run writes 0xFFFF_FFFF to CONTROL and expects 0x0000_00F1,
       then writes 0x0000_0A5E and expects 0x0000_0050. With the field in bits [11:8]
       it reads 0x0000_0FF1 and 0x0000_0A50, so the release 1.0 bench does not pass
       unchanged, and a driver of release 1.0 that writes ones to the ignored bits now
       sets a reserve.
     - medium
     - The exception is named. The patched bench has the new mask and read value, and
       the interface says that bits [11:8] are now stored.
     - ``test=apb`` on the ECO levels, interface document section 6
   * - E2
     - A new compare 2L + E <= limit on the check after the registered flags changes the
       next-state cones of the sequencer state, the trial queue and, through its clock
       gates, 2 x 279 entry flops whose cones hold the 17 multipliers of Psi
       formation: thousands of copied cells, placed with the rest frozen, on paths that
       had failed before repair at the first placement.
     - medium
     - R is folded into the flag registered from k after each step (k < R in place of
       k < 0), so only that flag, the CONTROL read-back bits and the new registers
       change.
     - cone list and cells added in ``runs/r08_eco_reserve.rst``, the goals of the
       frozen check, sign-off slack and equivalence on the ECO levels
   * - E3
     - In the base revision E = 2t and k is even, so 2L + E is even. R = 1 admits at
       most 14, as R = 2 does, and cases at exactly 16 - R or one above cannot be made
       for five of the ten pairs of R and revision.
     - low
     - Boundary cases lie at the largest reachable 2L + E not above 16 - R and at the
       next reachable value above it. An odd R acts as the next even value when E is
       even, which the interface states.
     - ``test=reserve``, with the cases listed in ``eco/cases/reserve_coverage.txt``
   * - E4
     - The write data bits [11:8] need a port register of their own, and the core needs
       a pending and an applied copy, so the ECO adds 12 flops on ``pclk`` and 16 on
       ``clk``, not 8 and 14.
     - low
     - The estimate is restated.
     - register count of the ECO in ``runs/r08_eco_reserve.rst``
   * - E5
     - The router also moves neighbouring nets and clock branches, and the ECO stage
       runs a whole detailed route, so a bound on rerouted nets taken from the touched
       nets fails.
     - low
     - The bound on rerouted nets is taken from a trial run of the ECO, and the reason
       is recorded.
     - goal on ``nets_rerouted`` (plan, section 13.3)

The pass also found these sound: k >= R keeps R check equations unused, R = 0 is release
1.0, 16-erasure trials are rejected for R >= 1 (base trial 8, final f0 = 16 and the last
trial of an odd f0), f0 > 16 - R leaves the codeword not decoded with f0 reported, the
capture of R when a context opens with the trial started from the hold register,
speculative trials with their own context's R, a write during a nine-trial decode
applied at the output's boundary, each reset alone and both together, the holding bits
under the crossing schemes of release 1.0, the throughput at R = 2 (about 780 of 960
cycles a window), the unchanged latency, the cell ceiling of the limits, and scan
stitching by clock domain.

5 Speed grade review
====================

The 160 MHz grade of release 1.2 (plan, section 14) was reviewed in one pass against
the requirements, the plan, the released figures and the kit's slow-corner Liberty, for
ordinary operation, limits and mode changes, and budgets. The findings are listed in the
next table. Runs r10 to r12 are recorded in ``runs/r10_grade_trial.rst`` and
``runs/r11_grade_closure.rst``.

.. list-table::
   :header-rows: 1
   :widths: 5 42 8 25 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A data ring read takes the macro's B_DOUT clock-to-output of 5.30 to 5.35 ns at
       one flop's load (5.59 ns with the 5% derate), the scan flop's setup of 0.31 ns,
       0.05 to 0.1 ns of wire and 0.2 ns of uncertainty, 6.15 to 6.20 ns in all. The
       0.05 to 0.1 ns left at 6.25 ns is less than the derate on diverging clock paths
       and a third of the released tree's skew, so a balanced tree fails the 128 data
       ring capture registers.
     - high
     - Planned skew. Each data macro's capture registers are clocked 0.15 to 0.25 ns
       after the macro's read clock pin from four leaf buffers of their own. The paths
       out of them and the fast-corner hold into them, scan included, are timed with
       that skew.
     - sign-off slack of both grade levels, the macro table of ``make clock-report``,
       and the ring paths in record r11
   * - S2
     - The released worst core path takes 6.704 ns, so every endpoint with less than
       0.892 ns of released slack fails at 6.25 ns, and the floorplan means that the
       plan names are already in release 1.0.
     - medium
     - The first run is a trial placement at 6.25 ns with its failing endpoints counted
       by unit and group. The remaining means are a netlist mapped and repaired for
       6.25 ns, sizing, duplication, regions and skew. RTL changes only with a path
       from a report as reason.
     - record r10 with endpoints by group, the runs table, sign-off slack of both grade
       levels
   * - S3
     - The output budget at 6.25 ns is 6.25 - 3.6 - 0.2 = 2.45 ns, so under pin timing
       the derated insertion delay to the south-gap output registers must stay near
       1.6 ns with the clock pin in the north gap. A shorter insertion at the input
       registers removes setup margin, and ``scan_out`` keeps its 3.6 ns budget.
     - low
     - Port budgets count from the mean clock arrival, so an output register gains
       only by its latency below the mean. The balanced tree gives the output registers
       a latency within 0.05 ns of the mean, and out_* meets its budget with the
       margin given in plan section 14.3, so no branch of their own is built. The
       chains keep release 1.0's order from their ``scan_in`` pins, and their
       ``scan_out`` paths meet the 3.6 ns budget in ``func`` with the margin given
       there.
     - sign-off port budgets on ``out_*`` and ``scan_out``, the group table of
       ``make clock-report``
   * - S4
     - The bench drives ``clk`` at 7.142 ns unless told otherwise, so the workload's
       activity, power and IR drop would be those of 140 MHz, about 12% low.
     - low
     - The grade's design file gives ``clk`` a period of 6.25 ns, which sign-off passes
       to every bench run as ``+period_ns``.
     - sign-off power and IR drop of the grade levels, with the period in the workload
       log

6 Spare cell and metal ECO review
=================================

The spare cells and ECO 2 of release 1.3 (plan, section 15) were reviewed in one pass
against the requirements, the plan, the released interface and RTL, and the sign-off
command's notes on spares and metal-only changes, for ordinary operation, limits and mode
changes, and budgets. The findings are listed in the next table. The runs named here are
recorded in ``runs/r16_spares.rst`` and ``runs/r17_eco2.rst``. Rows M6 and M7 were added
in release 1.3.1: M6 when the reach was first measured on the routed layouts, and M7 from
the equivalence item that stayed open from release 1.1 to 1.3.

.. list-table::
   :header-rows: 1
   :widths: 5 42 8 25 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - Spares put into ``rsdec_160`` and ``rsdec_final_160`` change the grade's scripts,
       so no target rebuilds release 1.2's DEF or GDS, and the grade's record check
       passes only when recorded again over run r14's figures.
     - high
     - Two new levels with the spares, ``rsdec_160_spares`` and
       ``rsdec_final_160_spares``, switched on by their own settings. The six released
       levels rebuild byte for byte, and ECO 2 starts from the spares levels.
     - the release run's byte comparison of the six released levels, and the spares
       levels' sign-off and record (run r16)
   * - M2
     - ``rsdec_final_160_eco2`` compared with a new flat synthesis of the patched copy
       would fail as release 1.1's final ECO level did, with Chien registers undecided,
       since a metal change keeps the grade's Chien gates.
     - medium
     - The reference keeps the spares level's synthesized gates and takes only the
       changed registers' cones from a synthesis of the patched copy. Sign-off's rtl
       check and the team's equivalence checker compare the ECO netlist with the
       patched RTL.
     - sign-off equiv and rtl on both ECO 2 levels, and ``make eco2-equiv``
   * - M3
     - Spares inserted after routing replace fill and can break Metal1 spacing of
       existing wires. Inserted before the tree as dont_touch, a spare flop stops the
       tree builder, and hung on a full leaf afterwards it is a ninth sink.
     - medium
     - Insertion before the tree, spare flops as tree sinks, dont_touch on gates, ties and
       diodes at insertion and on flops after the tree.
     - the spares levels' tree stage, sign-off's electrical and routing checks (run r16)
   * - M4
     - A reach of 100 um over 1.52 mm2 of rows needs at least 76 modules, and 24 tied
       inputs on one tie cell exceed the fanout limit of 8, which sign-off applies to
       constant nets. The spares come to about 1,300 to 1,800 cells.
     - medium
     - Pitch from the reach, control registers within 85 um, three tie cells a module,
       counts restated and spares counted apart.
     - the module map and counts in plan section 15.3, sign-off's electrical check on
       the tie nets (run r16)
   * - M5
     - CI took 17.4 minutes with six levels, and ECO 2 brings its own bench and mutants
       and four more levels of early sign-off.
     - low
     - Independent levels run side by side in CI, and the measured time is given in the
       README.
     - the CI time in the README
   * - M6
     - The module map took row points on one row segment of each sampled row line, so
       rows right of a macro had none, and release 1.3's routed spares levels left 1,121
       design cells of the base revision farther than 113 um from a module site (211 um
       at most). The reach was not measured, so nothing failed.
     - high
     - Row points on every segment (release 1.3.1), and the floorplan check measures the
       reach to each module's centre on the routed layout against bounds derived in plan
       section 15.3, which release 1.3's layouts fail.
     - the floorplan check and ``make check-negatives`` on the spares and ECO 2 levels
       (release run r22)
   * - M7
     - ``rsdec_final_eco1`` compared with a new flat synthesis of the patched copy leaves
       seven Chien registers undecided in sign-off's equivalence check, as M2 foresaw for
       ECO 2.
     - medium
     - Both ECO 1 levels take the reference of M2: release 1.0's synthesized gates with
       the new registers and the new and changed registers' cones from a synthesis of the
       patched copy (plan section 13.6).
     - sign-off equiv and rtl on both ECO 1 levels, ``make eco-registers``, ``make
       eco-reference-equiv`` and ``make eco-reference-negative``

7 Compact derivative review
===========================

The compact derivative of release 1.4 (plan, section 16) was reviewed in one pass against
the requirements, the plan and the released floorplan, for its outline, routing, the
cells that the flow adds and the interface. The findings are listed in the next table,
with the runs that cover them.

.. list-table::
   :header-rows: 1
   :widths: 5 42 8 25 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - Release 1.0's arrangement in the 2,052 x 1,013 um core puts the list pair and its
       120 um channel under the array fence up to y = 397 um, so the centre band keeps
       561,100 um^2 of rows; the sequencer and Chien unit would need 92% of it beside the
       fence, the input logic 203% of the north gap and the output and APB logic twelve
       times the south gap, 124% for band and gaps together.
     - high
     - The list pair moves into the south row, side by side beside the south pins, with
       data 2 and 3 flush with the core's corners, so the band keeps its full height
       (plan, section 16.3); the regions are measured at the trial.
     - trial run r25 and closure run r26: utilization by region after global route
       (at most 83% of any region's rows, in the strips beside the reliability pairs),
       sign-off of both levels with setup +0.317 and +0.062 ns at the slow corner
   * - D2
     - The same cells go into some 30% fewer rows, about 80% outside the fence after
       repair and spares, the openings beside the reliability pairs shrink to 113 um, and
       release 1.0's 110,036 um^2 of decap would bring those rows to about 95%.
     - medium
     - The share of rows kept free for routing and repair is set first and the decap
       area derived from what is left; ties grouped by place, planned scan enable and
       reset trees; the congestion review includes the 113 um openings.
     - run r26: 752 and 749 tie cells for 2,806 and 2,796 constant loads, core reset 4
       buffers deep, 85% of the rows used with 109,096 and 111,807 um^2 of decap, global
       route 17 and 1 gcell edges one track over the adjusted capacity (none short of
       tracks) and detailed routing clean; ``make distribution`` and its faulty inputs
   * - D3
     - The interface defines ID[15:12] as 0 in base layers and 1 after ECO 2, but the
       compact levels are new base layers reading 0x5244_1008 and 0x5244_1108, while the
       integration notes have a driver read the field to choose the FAILED rule.
     - low
     - The field is redefined as the function revision, 1 wherever FAILED leaves out
       codewords with a framing error, and the compact levels join the ID table.
     - doc/interface.rst, section 6.5; the bench's ID read (``test=framing,counters``)
       in sign-off's bench check of both compact levels, run r26
