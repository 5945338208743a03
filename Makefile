# ---------------------------------------------------------------------------
# Makefile  Flow, checks and sign-off of the decoder
# ---------------------------------------------------------------------------

BUILD      ?= build
LEVEL      ?= rsdec
BASE_LEVELS := rsdec rsdec_final
ECO_LEVELS  := rsdec_eco1 rsdec_final_eco1
GRADE_LEVELS := rsdec_160 rsdec_final_160
SPARES_LEVELS := rsdec_160_spares rsdec_final_160_spares
METAL_LEVELS  := rsdec_160_eco2 rsdec_final_160_eco2
COMPACT_LEVELS := rsdec_compact rsdec_final_compact
LEVELS      := $(BASE_LEVELS) $(ECO_LEVELS) $(GRADE_LEVELS) $(SPARES_LEVELS) $(METAL_LEVELS) $(COMPACT_LEVELS)
PYTHON_EXE ?= python3
MACROS     := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist

# Level settings
design_rsdec             := design.json
design_rsdec_final       := designs/rsdec_final.json
design_rsdec_eco1        := designs/rsdec_eco1.json
design_rsdec_final_eco1  := designs/rsdec_final_eco1.json
design_rsdec_160         := designs/rsdec_160.json
design_rsdec_final_160   := designs/rsdec_final_160.json
design_rsdec_160_spares       := designs/rsdec_160.json
design_rsdec_final_160_spares := designs/rsdec_final_160.json
design_rsdec_160_eco2         := designs/rsdec_160_eco2.json
design_rsdec_final_160_eco2   := designs/rsdec_final_160_eco2.json
outline_rsdec            := flow/outline.tcl
outline_rsdec_final      := flow/outline.tcl
outline_rsdec_eco1       := flow/outline.tcl
outline_rsdec_final_eco1 := flow/outline.tcl
outline_rsdec_160        := flow/outline.tcl
outline_rsdec_final_160  := flow/outline.tcl
outline_rsdec_160_spares       := flow/outline.tcl
outline_rsdec_final_160_spares := flow/outline.tcl
outline_rsdec_160_eco2         := flow/outline.tcl
outline_rsdec_final_160_eco2   := flow/outline.tcl

# ECO levels start from the routed layout of a release 1.0 level.
eco_from_rsdec_eco1       := rsdec
eco_from_rsdec_final_eco1 := rsdec_final

# The 160 MHz grade runs its own stage scripts after the shared floorplan.
grade_rsdec_160       := grade/
grade_rsdec_final_160 := grade/

# The spares levels are the grade with spare modules, and ECO 2 changes
# their routed layouts in metal and via layers only.
grade_rsdec_160_spares       := spares/
grade_rsdec_final_160_spares := spares/
metal_from_rsdec_160_eco2       := rsdec_160_spares
metal_from_rsdec_final_160_eco2 := rsdec_final_160_spares

# The grade levels repair on the corners' extracted wires in the final stage,
# and so do both revisions' levels from RTL.
settings_rsdec               := flow/base_level.tcl
settings_rsdec_final         := flow/base_level.tcl
settings_rsdec_160           := flow/grade/level.tcl
settings_rsdec_final_160     := flow/grade/level.tcl

# The final revision's spares level takes them too, since its pass-through
# reset missed the shift-mode bound without the trees, and it fixes its spare
# modules once they are legal. The base revision's spares level met both and
# keeps the spares flow.
settings_rsdec_final_160_spares      := flow/spares/final.tcl
settings_deps_rsdec_final_160_spares := flow/grade/level.tcl

# The compact derivative runs the spares levels' stages in its own outline,
# with its own macro plan and settings, from ECO 2's patched copy at 140 MHz.
design_rsdec_compact        := designs/rsdec_compact.json
design_rsdec_final_compact  := designs/rsdec_final_compact.json
outline_rsdec_compact       := flow/compact/outline.tcl
outline_rsdec_final_compact := flow/compact/outline.tcl
grade_rsdec_compact         := spares/
grade_rsdec_final_compact   := spares/
settings_rsdec_compact       := flow/compact/settings.tcl
settings_rsdec_final_compact := flow/compact/settings.tcl

DESIGN    := $(design_$(LEVEL))
ECO_FROM  := $(eco_from_$(LEVEL))
GRADE     := $(grade_$(LEVEL))
GRADE_SETUP := $(if $(GRADE),flow/grade/settings.tcl flow/grade/rings.tcl tools/grade.mk tools/grade_port_repair.tcl)
SPARES_SETUP := $(if $(filter spares/,$(GRADE)),flow/grade/place.tcl flow/grade/cts.tcl \
                flow/spares/settings.tcl flow/spares/spares.tcl tools/spares.mk)
METAL_FROM := $(metal_from_$(LEVEL))
OUTLINE   := $(outline_$(LEVEL))
LEVEL_SETTINGS := $(settings_$(LEVEL))
OUT       := $(BUILD)/$(LEVEL)
json_list  = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))$(1)))' $(DESIGN))
RTL_FILES := $(call json_list,["files"])
SDC_FILES := $(call json_list,["flow"]["sdc"])

include tools/tools.mk
include tools/grade.mk
include tools/spares.mk

.PHONY: all synth floorplan place cts route final picture ci-flow equiv early global-route trial-report \
        check-floorplan signoff vectors bench ci clean FORCE $(addprefix signoff-,$(LEVELS)) $(addprefix flow-,$(LEVELS))
.DELETE_ON_ERROR:

all: place

# ---------------------------------------------------------------------------
# Stages
# ---------------------------------------------------------------------------
# A stage runs again only when the content of one of its inputs changes. Its
# sum file holds the digests of those inputs and is rewritten only when they
# differ.
define digest
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo "$(LEVEL) $(OUTLINE)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# $(1) stage script, $(2) stage name, $(3) more environment
define layout
	@mkdir -p $(OUT)/logs $(OUT)/reports
	STAGE_DIR=$(OUT) SDC_FILES="$(SDC_FILES)" NETLIST=$(OUT)/1_synth.v OUTLINE=$(OUTLINE) $(3) \
	  $(if $(LEVEL_SETTINGS),LEVEL_SETTINGS=$(LEVEL_SETTINGS)) \
	  $(call LAYOUT,$(1),$(2)) > $(OUT)/logs/$(2).log 2>&1 \
	  || { grep -v PPL-0070 $(OUT)/logs/$(2).log | tail -30; exit 1; }
	@grep -h '^floorplan:\|^scan:\|^place:\|^cts:\|^global_route:\|^route:\|^final:\|^eco' $(OUT)/logs/$(2).log || true
endef

FLOW_SETUP := flow/setup.tcl $(SDC_FILES) tools/tools.mk tools/stage.tcl $(GRADE_SETUP) $(SPARES_SETUP) \
              $(LEVEL_SETTINGS) $(settings_deps_$(LEVEL)) $(if $(filter $(LEVEL),$(COMPACT_LEVELS)),flow/compact/plan.tcl) \
              $(if $(LEVEL_SETTINGS),flow/compact/cells.tcl)

synth: $(OUT)/1_synth.v
floorplan: $(OUT)/2_floorplan.odb
place: $(OUT)/3_place.odb
cts: $(OUT)/4_cts.odb
route: $(OUT)/5_route.odb
final: $(OUT)/6_final.gds

$(OUT)/1_synth.sum: $(RTL_FILES) $(SDC_FILES) $(SYNTH_SCRIPT) tools/tools.mk FORCE
	$(digest)

$(OUT)/1_synth.v: $(OUT)/1_synth.sum
	@mkdir -p $(OUT)/logs $(OUT)/reports
	STAGE_DIR=$(OUT) RTL_FILES="$(RTL_FILES)" SDC_FILES="$(SDC_FILES)" THREADS=$(THREADS) \
	  $(SYNTHESIZE) > $(OUT)/logs/1_synth.log 2>&1 || { tail -30 $(OUT)/logs/1_synth.log; exit 1; }
	@grep -h 'cells, .* registers' $(OUT)/logs/1_synth.log || true

ifeq ($(ECO_FROM)$(METAL_FROM),)
$(OUT)/2_floorplan.sum: $(OUT)/1_synth.v flow/floorplan.tcl flow/scan.tcl flow/pdn.tcl $(FLOW_SETUP) $(OUTLINE) FORCE
	$(digest)

$(OUT)/2_floorplan.odb: $(OUT)/2_floorplan.sum
	$(call layout,floorplan,2_floorplan)


$(OUT)/3_place.sum: $(OUT)/2_floorplan.odb flow/$(GRADE)place.tcl flow/scan.tcl tools/port_repair.tcl $(FLOW_SETUP) FORCE
	$(digest)

$(OUT)/3_place.odb: $(OUT)/3_place.sum
	$(call layout,$(GRADE)place,3_place,$(GRADE_PLACE_ENV))

# Written with the database, so that checks run under -j wait for it
$(OUT)/3_place.def $(OUT)/3_place.v: $(OUT)/3_place.odb ;

# A trial's global route with its repairs, congestion report and timing, and
# no detailed routing, so that an idea is judged there
global-route: $(OUT)/4_cts.odb flow/route.tcl flow/global_route.tcl
	$(call layout,global_route,5_1_global)

$(OUT)/4_cts.sum: $(OUT)/3_place.odb flow/$(GRADE)cts.tcl $(FLOW_SETUP) FORCE
	$(digest)

$(OUT)/4_cts.odb: $(OUT)/4_cts.sum
	$(call layout,$(GRADE)cts,4_cts)

$(OUT)/5_route.sum: $(OUT)/4_cts.odb flow/route.tcl tools/post_route.tcl $(FLOW_SETUP) FORCE
	$(digest)

$(OUT)/5_route.odb: $(OUT)/5_route.sum
	$(call layout,route,5_route)

$(OUT)/6_final.sum: $(OUT)/5_route.odb flow/eco.tcl $(FLOW_SETUP) FORCE
	$(digest)

$(OUT)/6_final.def: $(OUT)/6_final.sum
	$(call layout,eco,6_final)
endif

$(OUT)/6_final.gds: $(OUT)/6_final.def flow/gds.py
	$(PYTHON_EXE) flow/gds.py $< $@ > $(OUT)/logs/6_final_gds.log 2>&1

# Layout pictures of the placed and routed design, and the README's copy
picture: $(OUT)/3_place.png $(OUT)/6_final.png

$(OUT)/3_place.png: $(OUT)/3_place.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(OUT)/3_place.def IMAGE=$@ \
	  openroad -no_splash -exit flow/picture.tcl > $(OUT)/logs/picture.log 2>&1

$(OUT)/6_final.png: $(OUT)/6_final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$@ \
	  openroad -no_splash -exit flow/picture.tcl > $(OUT)/logs/picture_final.log 2>&1

doc/layout.png: $(BUILD)/rsdec/6_final.png
	convert $< -resize 1000x -colors 64 $@

# Utilization by floorplan region at placement and global route, and the
# global route's overflow over the floorplan, for a trial's record
floorplan_halos = MACRO_HALO=$(shell sed -n 's/^set macro_halo  *//p' flow/setup.tcl) \
  MACRO_PIN_HALO=$(shell sed -n 's/^set macro_pin_halo  *//p' flow/setup.tcl)

trial-report: $(OUT)/reports/3_place_regions.txt $(OUT)/reports/5_1_global_regions.txt $(OUT)/reports/5_1_congestion.png

$(OUT)/reports/%_regions.txt $(OUT)/reports/%_boxes.txt &: $(OUT)/%.def scripts/region_use.tcl flow/setup.tcl
	DEF=$< OUT=$(OUT)/reports/$*_regions.txt BOXES=$(OUT)/reports/$*_boxes.txt $(floorplan_halos) \
	  openroad -no_splash -exit scripts/region_use.tcl > $(OUT)/logs/$*_regions.log 2>&1 \
	  || { tail -5 $(OUT)/logs/$*_regions.log; exit 1; }
	cat $(OUT)/reports/$*_regions.txt

$(OUT)/reports/5_1_congestion.png: $(OUT)/reports/5_1_global_boxes.txt $(OUT)/reports/5_1_global_congestion.rpt \
    scripts/congestion_map.py
	python3 scripts/congestion_map.py --boxes $< --report $(OUT)/reports/5_1_global_congestion.rpt \
	  --title $(LEVEL) --out $(OUT)/reports/5_1_congestion.svg
	convert $(OUT)/reports/5_1_congestion.svg $@

doc/compact_trial.png: $(BUILD)/rsdec_compact/3_place.png
	convert $< -resize 1000x -colors 64 $@

doc/compact_trial_congestion.png: $(BUILD)/rsdec_compact/reports/5_1_congestion.png
	cp $< $@

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

# Synthesis through global placement, with the floorplan check
ci-flow: place check-floorplan

# The placed netlist against the RTL, scan held off
equiv: $(OUT)/equiv/report.json

$(OUT)/equiv/report.json: $(OUT)/3_place.odb $(RTL_FILES) tools/tools.mk tools/remove_port.py
	$(call equivalence,$(OUT)/3_place.v,$(OUT)/synth_stages,$(OUT)/equiv)

# Constraints and taps of the placed layout
early: $(OUT)/3_place.odb
	signoff run signoff/$(LEVEL).toml -D build=$(BUILD) --early $(OUT)/3_place.def --out $(BUILD)/signoff/$(LEVEL).early

# Outline, utilization, keep-outs, pins, macros, scan chains and layers, on the
# placed layout or, for an ECO level, on its routed one
FLOORPLAN_DEF := $(if $(ECO_FROM)$(METAL_FROM),$(OUT)/6_final.def,$(OUT)/3_place.def)

# A level with spare modules also has their reach measured, on the layout
# that SPARES_DEF names: the placed one while the flow runs to placement, and
# the routed one in the release run.
SPARE_SITES := $(strip $(if $(filter spares/,$(GRADE)),$(OUT)/reports/3_place_spares.tsv,\
               $(if $(METAL_FROM),$(BUILD)/$(METAL_FROM)/reports/3_place_spares.tsv)))
SPARES_DEF  ?= $(FLOORPLAN_DEF)
floorplan_spares = $(if $(SPARE_SITES),--spare-sites $(SPARE_SITES) --spares-def $(1))

check-floorplan: $(FLOORPLAN_DEF) $(OUTLINE)
	python3 scripts/check_floorplan.py --level $(LEVEL) --def $(FLOORPLAN_DEF) \
	  --netlist $(OUT)/1_synth.v --reference-def $(BUILD)/$(floorplan_base)/2_floorplan.def $(call floorplan_spares,$(SPARES_DEF))

# ---------------------------------------------------------------------------
# Bench and sign-off
# ---------------------------------------------------------------------------
vectors:
	python3 model/gen_vectors.py

bench:
	signoff run signoff/rsdec.toml --only lock,design,bench --out $(BUILD)/signoff/rsdec.bench

# Every level from its RTL to GDS, the ECO levels from the routed layouts of
# release 1.0 with their equivalence references, the 160 MHz grade and its
# spares levels from the ECO's RTL copy, ECO 2 from the spares levels'
# routed layouts, the compact levels from ECO 2's copy, the whole sign-off
# run of two levels at a time, the own checks, and the hand-off views with
# their read-back. Each level's verdict is kept in its log. A level that is
# not signed off does not stop the rest, and the target fails at the end
# unless every level gave SIGNOFF PASS.
SIGNOFF_JOBS ?= 7

signoff:
	$(MAKE) -j 2 $(addprefix flow-,$(BASE_LEVELS))
	$(MAKE) eco-src
	$(MAKE) -j 2 $(addprefix flow-,$(ECO_LEVELS))
	$(MAKE) -j 2 $(addprefix flow-,$(GRADE_LEVELS))
	$(MAKE) -j 2 $(addprefix flow-,$(SPARES_LEVELS))
	$(MAKE) eco2-src
	$(MAKE) -j 2 $(addprefix flow-,$(METAL_LEVELS))
	$(MAKE) -j 2 $(addprefix flow-,$(COMPACT_LEVELS))
	for level in $(ECO_LEVELS); do $(MAKE) LEVEL=$$level eco-reference || exit 1; done
	for level in $(METAL_LEVELS); do $(MAKE) LEVEL=$$level synth eco2-reference || exit 1; done
	for level in $(LEVELS); do $(MAKE) LEVEL=$$level check-floorplan SPARES_DEF=$(BUILD)/$$level/6_final.def || exit 1; done
	-$(MAKE) -k -j 2 $(addprefix signoff-,$(BASE_LEVELS))
	-$(MAKE) -k -j 2 $(addprefix signoff-,$(ECO_LEVELS))
	-$(MAKE) -k -j 2 $(addprefix signoff-,$(GRADE_LEVELS))
	-$(MAKE) -k -j 2 $(addprefix signoff-,$(SPARES_LEVELS))
	-$(MAKE) -k -j 2 $(addprefix signoff-,$(METAL_LEVELS))
	-$(MAKE) -k -j 2 $(addprefix signoff-,$(COMPACT_LEVELS))
	for level in $(LEVELS); do $(MAKE) LEVEL=$$level checks check-negatives || exit 1; done
	for level in $(COMPACT_LEVELS); do $(MAKE) LEVEL=$$level distribution distribution-negatives || exit 1; done
	for level in $(ECO_LEVELS); do $(MAKE) LEVEL=$$level eco-registers eco-reference-negative eco-reference-equiv \
	  eco-equiv || exit 1; done
	for level in $(METAL_LEVELS); do $(MAKE) LEVEL=$$level mask-check eco2-registers eco2-equiv || exit 1; done
	$(MAKE) -k views views-check
	@status=0; for level in $(LEVELS); do \
	  verdict=$$(tail -n 1 $(BUILD)/signoff/$$level.log); echo "$$verdict"; \
	  case "$$verdict" in "SIGNOFF PASS"*) ;; *) status=1;; esac; done; exit $$status

$(addprefix flow-,$(LEVELS)): flow-%:
	$(MAKE) LEVEL=$* final

$(addprefix signoff-,$(LEVELS)): signoff-%:
	@mkdir -p $(BUILD)/signoff
	signoff run signoff/$*.toml -D build=$(BUILD) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) \
	  > $(BUILD)/signoff/$*.log 2>&1; status=$$?; tail -3 $(BUILD)/signoff/$*.log; exit $$status

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------
# Each level has its own targets, which run side by side. The bench of both
# revisions runs with its mutants, coverage of the base one, and the bench
# and mutants of both ECO 1 and both ECO 2 levels. Release 1.0, grade,
# spares and compact levels run the flow through placement with the
# floorplan check, equivalence and early sign-off. The ECO levels place
# nothing of their own before the routed ECO, so early sign-off judges their
# synthesized netlists.
#
# A grade level's bench and mutants are those of the ECO 1 level of its
# revision, a spares level's those of its grade level, and a compact level's
# those of the ECO 2 level of its revision. They are not run again while
# grade-design, spares-design and compact-design find the design files alike.
CI_ECO_CHECKS  ?= ,mutants
CI_JOBS        ?= 4
CI_LEVEL_JOBS  ?= 4
ci_signoff      = signoff run signoff/$(1).toml -D build=$(BUILD) -j $(CI_JOBS)
ci_bench_levels := $(BASE_LEVELS) $(ECO_LEVELS) $(METAL_LEVELS)
ci_flow_levels  := $(BASE_LEVELS) $(GRADE_LEVELS) $(SPARES_LEVELS) $(COMPACT_LEVELS)
ci_synth_levels := $(ECO_LEVELS) $(METAL_LEVELS)
ci_targets      := $(addprefix ci-bench-,$(ci_bench_levels)) $(addprefix ci-early-,$(ci_flow_levels)) \
                   $(addprefix ci-design-,$(GRADE_LEVELS) $(SPARES_LEVELS) $(COMPACT_LEVELS)) \
                   $(addprefix ci-early-,$(ci_synth_levels))

ci_bench_rsdec       := lock,design,bench,mutants,coverage
ci_bench_rsdec_final := lock,design,bench,mutants
$(foreach level,$(ECO_LEVELS) $(METAL_LEVELS),$(eval ci_bench_$(level) := lock,design,bench$(CI_ECO_CHECKS)))
ci_design_check = $(if $(filter $(1),$(GRADE_LEVELS)),grade-design grade-design-negative,\
                  $(if $(filter $(1),$(COMPACT_LEVELS)),compact-design compact-design-negative,\
                  spares-design spares-design-negative))

.PHONY: ci-sources $(ci_targets)

# A level whose sign-off fails does not stop the others, and ci fails at the
# end if any did.
ci: ci-sources
	$(MAKE) -k -j $(CI_LEVEL_JOBS) $(ci_targets)

ci-sources:
	@mkdir -p $(BUILD)/signoff
	$(MAKE) eco-src eco2-src

$(addprefix ci-bench-,$(ci_bench_levels)): ci-bench-%: ci-sources
	$(call ci_signoff,$*) --only $(ci_bench_$*) --out $(BUILD)/signoff/$*.ci > $(BUILD)/signoff/$*.ci.log 2>&1 \
	  || { tail -20 $(BUILD)/signoff/$*.ci.log; exit 1; }
	@tail -1 $(BUILD)/signoff/$*.ci.log

$(addprefix ci-design-,$(GRADE_LEVELS) $(SPARES_LEVELS) $(COMPACT_LEVELS)): ci-design-%: ci-sources
	$(MAKE) LEVEL=$* $(call ci_design_check,$*)
	$(call ci_signoff,$*) --only lock,design --out $(BUILD)/signoff/$*.ci

$(addprefix ci-early-,$(ci_flow_levels)): ci-early-%: ci-sources
	$(MAKE) LEVEL=$* ci-flow equiv early

$(addprefix ci-early-,$(ci_synth_levels)): ci-early-%: ci-sources
	$(MAKE) LEVEL=$* synth
	$(call ci_signoff,$*) --early $(BUILD)/$*/1_synth.v --out $(BUILD)/signoff/$*.early

clean:
	rm -rf $(addprefix $(BUILD)/,$(LEVELS)) $(BUILD)/eco $(BUILD)/eco2 $(BUILD)/signoff

FORCE:

include mk/checks.mk
include mk/views.mk
include mk/eco.mk
include mk/grade.mk
include mk/eco2.mk
include mk/compact.mk
