# sesheke-rsdec

sesheke-rsdec is the C2 decoder of a tape format controller: a generalized-minimum-distance
Reed-Solomon RS(240,224) decoder over GF(2^8) in IHP SG13G2 at 140 MHz. It takes codewords of
60 beats of four symbols with a 4-bit reliability each, decodes them by up to nine trials that
erase more and more of the least reliable symbols, and sends the corrected codeword out with a
status word. The key-equation solver is a 25-cell reformulated inversionless Berlekamp-Massey
array, and the Chien search takes 8 roots per cycle. Ten SRAM macros hold a ring of 16 codewords
and the correction lists. A 144-bit bus of the buffer manager crosses the block through two
pipeline registers, and control is on APB. The block is flat and comes in two revisions, base
`rsdec` and final `rsdec_final` (reliability code 0 is a certain erasure), with one outline, one
pin placement and one macro placement.

![Routed base revision](doc/layout.png)

The picture shows the routed base revision of run r29 (layouts of commit 99d1f43, `make
doc/layout.png`): data macros along the north and south edges, reliability pairs at the
west and east, the list pair in the south gap, the array fence in the middle, and the
TopMetal1 supply straps.

## Levels

Each revision is delivered as six levels, listed in the next table. Every level is built
from the RTL of this tree by one `make signoff`. The ECO levels are made on the routed
layouts of the levels they start from, which that same run builds first.

| level (base, final) | function | `clk` | layout |
|---|---|---|---|
| `rsdec`, `rsdec_final` | the specification's function | 140 MHz | 2274.66 x 1137.33 um, from RTL |
| `rsdec_eco1`, `rsdec_final_eco1` | adds the CONTROL field `check_reserve` (doc/plan.rst, section 13) | 140 MHz | ECO on the routed `rsdec` or `rsdec_final`, every placed cell kept |
| `rsdec_160`, `rsdec_final_160` | as ECO 1 | 160 MHz | same outline, pins and pin order, from RTL (section 14) |
| `rsdec_160_spares`, `rsdec_final_160_spares` | as ECO 1 | 160 MHz | the grade with spare modules in the base layers (section 15) |
| `rsdec_160_eco2`, `rsdec_final_160_eco2` | ECO 2: ID metal revision 1, FAILED without framing errors | 160 MHz | ECO on the routed spares level in metal and vias only |
| `rsdec_compact`, `rsdec_final_compact` | as ECO 2 | 140 MHz | the chip's 2,072 x 1,036 um slot with spare modules (section 16) |

The RTL, model and bench changes of ECO 1 and ECO 2 are patches in `eco/` that make
applies to copies under the build folder. The pictures `doc/layout_160.png`,
`doc/spares_160.png`, `doc/eco2_160.png` and `doc/layout_compact.png` show the routed
base grade, its spare modules, the two changes of ECO 2, and the routed compact base
level, all of run r29 (`make LEVEL=L doc/NAME.png`).

![Routed compact base level](doc/layout_compact.png)

## Targets and results

The tables give each target of the specification against the results of `make signoff-L
SIGNOFF_ARGS=--record` on layouts built by `make LEVEL=L final`: run r29 for the six base
levels, on layouts of commit 99d1f43 (`runs/r29_throughput.rst`), and run r30 for the six
final levels, on layouts of commit d9a7a8c (`runs/r30_certain_workload.rst`). The base
levels' netlists are the same on both commits. Sign-off figures come from the installed
`signoff` command, the others from the project's own scripts in `scripts/` and
`mk/checks.mk`. Slack is setup at the slow corner and hold at the fast corner.

| target | specification | rsdec | rsdec_final | rsdec_eco1 | rsdec_final_eco1 | rsdec_160 | rsdec_final_160 | source |
|---|---|---|---|---|---|---|---|---|
| core clock `clk` | 140 MHz (7.142 ns), grade 160 MHz, 0.2 / 0.05 ns uncertainty, 5% OCV | setup +0.468 ns, hold +0.074 ns | +0.550, +0.064 ns | +0.474, +0.073 ns | +0.097, +0.064 ns | at 6.25 ns: +0.143, +0.073 ns | +0.068, +0.069 ns | signoff slack |
| scan shift | 25 MHz, all clocks | setup +1.65 ns | +1.95 ns | +1.65 ns | +1.67 ns | +3.43 ns | +3.54 ns | signoff slack (mode shift) |
| pass-through `pt_clk`, APB `pclk`, port budgets | 166 and 50 MHz, asynchronous; 2.9 / 3.6 / 3.0 / 3.3 / 9 ns | met | met | met | met | met | met | signoff slack, sdc, clocks, crossings |
| outline | 2:1 at 50% of the rows (final about 54%) | 50.0% | same outline, 53.9% | same outline and cells | same outline and cells | same outline | same outline | `make check-floorplan`, signoff frozen |
| static IR drop | 3% per rail | VDD 0.67%, VSS 0.55% | 0.70%, 0.76% | 0.67%, 0.55% | 0.70%, 0.76% | 0.86%, 0.85% | 0.81%, 0.75% | signoff ir |
| DRC, LVS | clean | 0 markers, clean | 0, clean | 0, clean | 0, clean | 0, clean | 0, clean | signoff drc, lvs |
| throughput | at most 60 cycles per codeword | 60.00 | 60.00 | 60.00 | 60.00 | 60.00 | 60.00 | `FIGURE cycles_per_codeword` |
| first-trial latency | 32 + 240/P = 62 (final 40 + 240/P = 70) | 58 | 64 | 58 | 64 | 58 | 64 | `FIGURE first_trial_latency` |
| roots per cycle P | 6 to 12 | 8 | 8 | 8 | 8 | 8 | 8 | `FIGURE roots_per_cycle` |
| size | about 29,000 cells (final 31,500) | 42,757 synthesized | 46,962 | ECO adds 303 cells, removes 18 | ECO adds 325 cells, removes 17 | 42,747 | 47,108 | signoff size, goals |
| coverage | 90% of lines and branches | 99.9%, 99.3% | 99.9%, 99.3% | 99.9%, 99.3% | 99.9%, 99.3% | 99.9%, 99.3% | 99.9%, 99.3% | signoff coverage |
| mutants | 85% drawn, 70% control | 27 of 30, 17 of 20 | 27 of 30, 17 of 20 | 27 of 30, 18 of 20 | 27 of 30, 18 of 20 | 27 of 30, 18 of 20 | 27 of 30, 18 of 20 | signoff mutants |
| scan | full scan, 8 chains | shift passes on 8 chains | passes | passes | passes | passes | passes | `make checks` (scan-shift) |
| pin and macro placement | identical between revisions | reference | identical | identical, every cell kept | identical, every cell kept | identical pins and macros | identical pins and macros | signoff frozen, `make check-floorplan` |
| power | (reported) | 61.0 mW, workload, typical | 64.4 mW | 61.2 mW | 64.7 mW | 69.8 mW at 160 MHz | 73.5 mW | signoff power |

The spares, ECO 2 and compact levels are given in the next table. Rows not listed are as
for the level whose RTL and bench they share (the grade for the spares levels, the ECO 2
levels for the compact ones).

| target | specification | rsdec_160_spares | rsdec_final_160_spares | rsdec_160_eco2 | rsdec_final_160_eco2 | rsdec_compact | rsdec_final_compact | source |
|---|---|---|---|---|---|---|---|---|
| core clock `clk` | 160 MHz (compact 140 MHz) | setup +0.128 ns, hold +0.026 ns | +0.113, +0.067 ns | +0.128, +0.026 ns | +0.113, +0.067 ns | +0.174, +0.076 ns | +0.188, +0.060 ns | signoff slack |
| scan shift | 25 MHz, all clocks | setup +1.36 ns | +3.40 ns | +1.36 ns | +3.40 ns | +2.34 ns | +3.06 ns | signoff slack (mode shift) |
| static IR drop | 3% per rail | VDD 0.91%, VSS 0.86% | 0.84%, 0.87% | 0.91%, 0.86% | 0.84%, 0.87% | 0.80%, 0.76% | 0.94%, 0.87% | signoff ir |
| DRC, LVS | clean | 0 markers, clean | 0, clean | 0, clean | 0, clean | 0, clean | 0, clean | signoff drc, lvs |
| power | (reported) | 71.2 mW | 74.7 mW | 71.2 mW | 74.7 mW | 62.7 mW | 65.6 mW | signoff power |
| throughput | at most 60 cycles per codeword | 60.00 | 60.00 | 60.00 | 60.00 | 60.00 | 60.00 | `FIGURE cycles_per_codeword` |
| outline | grade: as `rsdec`; compact: the chip's slot, 2,072 x 1,036 um | 50.0% of the rows | 54.1% | kept | kept | 67.6% of the rows | 72.7%, same outline and pins | `make check-floorplan`, signoff frozen |
| spare modules, reach | about 80 to 110 modules, reach about 100 um, control registers 85 um | 130 modules, design cells within 105.6 um, control registers 79.6 um (bounds 125 and 100 um) | 135, 103.4 um, 84.6 um | as the spares level | as the spares level | 102, 101.0 um, 85.6 um | 103, 102.7 um, 81.7 um | `make check-floorplan` on the routed layout |
| metal-only change | 0 cells added, removed, moved, resized; only Metal2 to Metal4 and Via1 to Via3 change |  |  | 0, 0, 0, 0; 11 nets rerouted; Metal2 to Metal4, Via1 to Via3 changed | 0, 0, 0, 0; 11 nets rerouted; Metal2 to Metal4, Via1 to Via3 changed |  |  | signoff frozen, goals; `make mask-check` |
| equivalence | ECO netlists equal to the patched RTL |  |  | EQUIVALENT | EQUIVALENT |  |  | `make eco2-equiv` |
| cells the flow adds | ties grouped by place, bounded reset depth |  |  |  |  | 748 tie cells, core reset 4 buffers deep, 109,907 um2 decap | 773, 4, 41,250 um2 | `make distribution` |

Synthesized cell counts are those of the sign-off size check, which leaves out the ten
macros. The design is larger than the specification's estimate of 29,000 cells, because
every flop is a scan flop with a reset pin and the repairs add buffers (doc/plan.rst,
section 12). The first-trial latency and throughput figures are cycle counts of the bench,
so each level's equal those of the ECO level whose RTL it shares.

## Status

The RTL of this tree mends four faults. STATUS `config_pending` holds from a CONTROL
write, from the release of `presetn` and from a core's request after its reset until
the core has applied the value, with the output between codewords, and the first access
after `presetn` waits until the synchronizers show the core (interface document,
sections 6.2 and 7; `test=apb` and `test=resets` of the testbench,
`runs/r28_release15.rst`, section 2). In the final revision the Chien search passes
four roots a cycle to its value paths and its correction queue takes a burst of 16
corrections; in both revisions the list port serves descriptor reads and writes before
corrections, and trial 0 of the oldest codeword does not wait for a younger descriptor
(doc/plan.rst, sections 4, 5.2 and 6.2; `runs/r29_throughput.rst`). A speculative trial
waits until a loading codeword can start its trial 0, which in the final revision with
certain erasures needs the whole ranked list (doc/plan.rst, sections 5.1 and 5.2;
`runs/r30_certain_workload.rst`). On the workload of doc/plan.rst, section 11, every
window of 16 codewords takes 60.00 cycles per codeword in both revisions. In the final
revision that workload has runs of 16 windows whose trial-0 codewords carry 2 certain
erasures with 7 errors, or 14 certain erasures, in two adjacent search groups; the RTL
before the mend took 67.06 cycles per codeword on it.

Signed off: all twelve levels gave SIGNOFF PASS with the locked limits, the ECO levels
with their frozen checks and size goals: the six base levels (`rsdec`, `rsdec_eco1`,
`rsdec_160`, `rsdec_160_spares`, `rsdec_160_eco2`, `rsdec_compact`) in run r29, and the
six final levels (`rsdec_final`, `rsdec_final_eco1`, `rsdec_final_160`,
`rsdec_final_160_spares`, `rsdec_final_160_eco2`, `rsdec_final_compact`) in run r30,
laid out again from the mended RTL. The base levels were not laid out or signed off
again in run r30: their synthesized netlists from this tree are identical, byte for
byte, to run r29's, and their bench vectors are unchanged. Their figures in
`runs/signoff.csv` are run r29's, the final levels' run r30's. No pending row stands in
`signoff/` or `tb/`, and no limit is waived.

The own checks passed on the routed layouts of both runs: the floorplan check with the
spare reach, scan shift through all eight chains, the four-state reset check and the
clock report, each with its faulty inputs (`make check-negatives`), on all twelve
levels; `make distribution` with its faulty inputs on both compact levels; the ECO 1
register, faulty-list and equivalence checks on both ECO 1 levels; and the ECO 2 mask,
register and equivalence checks on both ECO 2 levels (run r29 for the base levels, run
r30 for the final ones).

CI (`.ci/run`, empty HOME, fresh clone) passed on commit 9abe122 in 27.2 minutes at nice
19 beside two sign-off runs, against its aim of 20 minutes; later commits change
documents and records only.

Not run here: the release run (`make signoff SIGNOFF_ARGS=--release`) of this tree; one
`make signoff` from a fresh clone as a single target (runs r29 and r30 built and signed
off each level with the same make targets that it calls); and the hand-off views with
their read-back (`make views views-check`) on these layouts.

Open and not checked here:

- Global route of the routed levels leaves up to 62 gcell edges over the capacity that
  it keeps for the detailed router, by one track on most and none short of tracks
  (`rsdec` 1, `rsdec_final` 32, grade 2 and 4, spares 1 and 4, compact 8 and 62). The
  flow starts detailed routing there, and it ended with no violation on every level.
- Hold at the fast corner has 0.026 ns to spare on its thinnest levels
  (`rsdec_160_spares` and its ECO 2 level `rsdec_160_eco2`, from `scan_in[2]` to a Chien
  queue register's scan input); every other level keeps 0.060 ns or more.
- The spare reach bounds (125 um for design cells, 100 um for control registers) include
  the module's own extent of about 14 um. A module is measured at the mean of its cells,
  which lie up to about 50 um apart after legalization, and no check asks each module kind
  within the reach on its own.
- Metal density and current density are not checked by sign-off, and no metal fill is in
  the GDS. Dynamic IR drop was not analysed. The chip must do these (doc/integration.rst,
  section 9).
- Surviving mutants: drawn 14 or 15 (`trial_ready` stuck at 1), 22 (context words never
  reset) and 28 or 30 (`held_busy` inverted) on every level; control 94 (`config_ack`) on
  every level, 98 (`u_sequencer.direct` stuck at 0) on `rsdec` and `rsdec_final`, whose
  bench does not check the exact idle latency, and 92 (`snapshot_ack` never reset) on
  every level. 94 only changes the
  pacing of the configuration handshake, which the interface does not fix
  (`runs/r04_mutation_reading.rst`, section 5).
- Sign-off's RTL equivalence rests for 25 to 43 of some 20,000 compare points, all in
  `u_chien`, on 20,000 random cycles rather than a proof. Its crossings check does not search the `shift` mode.
- In the final revision a codeword with 16 certain erasures and one more wrong symbol is
  accepted as another codeword and reported as decoded at R = 0. This is the specified
  decoding, and doc/integration.rst, section 14, lists it with the other known
  limitations. ECO 1 lets software trade reach for this with `check_reserve`.
- The read-back margins and the joint-input effect of doc/integration.rst, section 10,
  are those of runs r06 to r23 on earlier layouts, since `make views-check` was not run on
  these. The other layout figures of the integration notes are run r29's for the base
  revision and run r30's for the final one.
- The workload takes the trial-0 codewords of doc/plan.rst, section 11, and runs outside
  the tree drew 1 to 15 certain erasures with their errors at random; no analysis shows
  that no other mix that the throughput condition allows is slower.

Runs, their records and the before-and-after figures are in `runs/` (table in
`runs/runs.rst`), and `runs/excerpts/` holds short excerpts of the sign-off reports.

## Releases

The releases before this tree are commits of their own, each with its release run. The
tree builds only its own levels, whose RTL carries the APB and throughput mends given
under Status. The ECO 2 net names of run r29's final spares layout, which ran at commit
99d1f43, stay in `flow/eco2/r29/`, which the build and CI do not read.

| release | commit | levels | release run |
|---|---|---|---|
| 1.0 | 89d75bf | `rsdec`, `rsdec_final` | r07 (`runs/r06_signoff.rst`) |
| 1.1 | 8f092dc | adds both ECO 1 levels | r09 (`runs/r08_eco_reserve.rst`) |
| 1.2 | d390243 | adds both 160 MHz levels | r15 (`runs/r11_grade_closure.rst`) |
| 1.3 | 7b727b5 | adds both spares and both ECO 2 levels | r19, r20 (`runs/r19_release.rst`) |
| 1.3.1 | 58bf00b | corrected spare map | r24 (`runs/r24_release.rst`) |
| 1.4 | e3e0bef | adds both compact levels | r27 (`runs/r27_release.rst`) |
| this tree | d9a7a8c and later | all twelve, the final levels laid out again | not run; sign-off runs r29 (base, layouts of 99d1f43) and r30 (final) |

## Use

The required tools are the installed `signoff` command (the project's sign-off), the
synthesis, layout, simulation and equivalence tools listed in `tools/README.rst`, OpenROAD,
OpenSTA, KLayout, Verilator, Yosys and Python 3, and the IHP SG13G2 kit in `$PDK_ROOT`.
Make `build/` a link to a folder outside the checkout before a large run. Sign-off compares
the locked limits when they lie beside the checkout.

| command | what it does |
|---|---|
| `make ci` | the test command: bench with mutants of the base, ECO 1 and ECO 2 levels, coverage of the base level, the grade, spares and compact levels' design files against those they share, flow through global placement of the base, grade, spares and compact levels with equivalence and the floorplan check, and early sign-off on all twelve levels, four targets side by side (run by `.ci/run`) |
| `make LEVEL=rsdec place` | synthesis, floorplan, scan and global placement of one level |
| `make LEVEL=rsdec_eco1 final` | the patched copy's synthesis and the check reserve ECO on the routed `rsdec` (`rsdec_final_eco1` likewise) |
| `make signoff` | all twelve levels to GDS, the sign-off command on each, the own checks with their faulty inputs, and the hand-off views with their read-back; fails unless every level gives SIGNOFF PASS |
| `make LEVEL=rsdec_160 final` | the 160 MHz grade from the patched copy's synthesis to GDS (`rsdec_final_160` likewise) |
| `make LEVEL=rsdec_160_spares final` | the grade with spare modules from synthesis to GDS (`rsdec_final_160_spares` likewise) |
| `make eco2-src` | the ECO 1 copy with the ECO 2 patches of `eco/` applied, under `build/eco2/src` |
| `make LEVEL=rsdec_160_eco2 final` | ECO 2 in metal on the routed spares level (`rsdec_final_160_eco2` likewise) |
| `make LEVEL=rsdec_160_eco2 mask-check` | the ECO's GDS against the spares level's, layer by layer; fails on any change below Metal1 or on a kept layer |
| `make LEVEL=rsdec_160_eco2 eco2-reference eco2-registers eco2-equiv eco2-slack` | the equivalence reference, the check that exactly the changed registers differ, both netlists against the patched RTL, and slack at the changed registers |
| `make LEVEL=rsdec_160 grade-paths` | worst slack of each memory's read, scan and output paths and of the port groups, on sign-off's parasitics |
| `make eco-src` | the copy of RTL, model and bench with the patches of `eco/` applied, under `build/eco/src` |
| `make LEVEL=rsdec_eco1 eco-report` | the ECO's cells by kind, the picture of its cells and the slack at its endpoints before and after |
| `make LEVEL=rsdec_eco1 eco-equiv` | the ECO netlist against the patched RTL in the team's equivalence checker |
| `make LEVEL=rsdec_eco1 eco-reference eco-registers eco-reference-equiv eco-reference-negative` | the equivalence reference from the base level's gates, the check that exactly the changed registers differ, the reference against the patched RTL, and both checks on faulty lists (`rsdec_final_eco1` likewise) |
| `make LEVEL=rsdec_160_spares check-floorplan SPARES_DEF=build/rsdec_160_spares/6_final.def` | the floorplan check with the spare reach measured on the routed layout |
| `python3 scripts/cell_kinds.py A.def B.def` | cells added by each stage by kind, and the spare cells that a change connected |
| `make eco-vectors` | regenerates `eco/cases/` and its coverage listing from the patched model |
| `make checks` | scan shift, reset and clock checks on the routed level |
| `make check-negatives` | each own check run on faulty copies of its input, which it must fail |
| `make views` | the hand-off views of the twelve levels in `build/LEVEL/views/` |
| `make views-check` | the views read back in KLayout and OpenSTA and compared with the layout and the block's timing, and every port's hold at its budget in the block's own timing |
| `make LEVEL=rsdec_compact final` | the compact derivative from ECO 2's copy to GDS in the 2,072 x 1,036 um slot (`rsdec_final_compact` likewise) |
| `make LEVEL=rsdec_compact global-route trial-report` | the compact level through global route, with utilization by region and the overflow picture |
| `make LEVEL=rsdec_compact distribution distribution-negatives` | tie loads and reset tree depth of the routed layout, and both rules on faulty copies |
| `make LEVEL=rsdec_compact compact-design compact-design-negative` | the compact design file against its ECO 2 level's, and the check on three faulty copies |
| `make picture` | layout pictures of the placed and routed level |
| `make vectors` | regenerates `tests/cases/` and `tests/cases/final_coverage.txt` from the reference model |
| `python3 model/check_model.py` | checks the reference model against an independent decoder |

The specification is `doc/plan.rst` (section 13 for ECO 1, section 14 for the 160 MHz grade, section 15 for the spares and ECO 2, section 16 for the compact derivative), the ports and registers
are in `doc/interface.rst`, the review of the plan is `doc/design_review.rst` and the
integration notes for the chip, with the choice among the twelve levels, are
`doc/integration.rst`.
