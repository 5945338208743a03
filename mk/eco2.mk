# ---------------------------------------------------------------------------
# eco2.mk  Release 1.3: ECO 2 in metal on the spares levels' layouts
# ---------------------------------------------------------------------------
# The change to RTL, model and bench is a set of patches in eco/, applied to
# a copy of release 1.1's patched files. The ECO 2 levels read that copy.

include tools/eco2.mk

ECO2_SRC     := $(BUILD)/eco2/src
ECO2_PATCHES := $(wildcard eco/eco2_rtl.patch eco/eco2_model.patch eco/eco2_tb.patch)

.PHONY: eco2-src

eco2-src: $(ECO2_SRC)/applied

$(BUILD)/eco2/src.sum: $(BUILD)/eco/src.sum $(ECO2_PATCHES) FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.$$$$; \
	  if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

$(ECO2_SRC)/applied: $(BUILD)/eco2/src.sum $(ECO_SRC)/applied
	rm -rf $(ECO2_SRC) && mkdir -p $(ECO2_SRC)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/model $(ECO2_SRC)/
	for patch in $(ECO2_PATCHES); do patch -s -p1 -d $(ECO2_SRC) < $$patch || exit 1; done
	touch $@

$(filter $(ECO2_SRC)/%,$(RTL_FILES)): $(ECO2_SRC)/applied

# ---------------------------------------------------------------------------
# ECO 2 layout
# ---------------------------------------------------------------------------
# The stage connects spare gates on the spares level's routed database and
# routes the touched nets. Every cell stays where it is.
METAL_START := $(BUILD)/$(METAL_FROM)

ifneq ($(METAL_FROM),)
$(OUT)/6_final.sum: $(METAL_START)/6_final.odb flow/eco2.tcl flow/eco2/$(LEVEL).tcl \
                    $(ECO_TOOL_FILES) tools/eco2.mk $(FLOW_SETUP) FORCE
	$(digest)

$(OUT)/6_final.def: $(OUT)/6_final.sum
	$(call layout,eco2,6_final,ECO2_START_DB=$(METAL_START)/6_final.odb ECO2_NETS=flow/eco2/$(LEVEL).tcl $(ECO_LAYOUT_ENV))
endif

# ---------------------------------------------------------------------------
# Mask comparison
# ---------------------------------------------------------------------------
# The ECO may change metal and via layers only. Via4 and Metal5, which its
# routes do not reach, and TopVia1 and TopMetal1, which carry only the
# power grid, are held as well.
MASK_BEFORE  ?= $(METAL_START)/6_final.gds
MASK_AFTER   ?= $(OUT)/6_final.gds
MASK_KEEP    := Via4 Metal5 TopVia1 TopMetal1
MASK_THREADS ?= 3

# $(1) GDS before, $(2) GDS after, $(3) list of changed layers
mask_compare = $(PYTHON_EXE) scripts/gds_layers.py --before $(1) --after $(2) --keep $(MASK_KEEP) \
  --threads $(MASK_THREADS) --changed $(3)

.PHONY: mask-check mask-check-negative

mask-check: $(OUT)/eco2/masks.txt

$(OUT)/eco2/masks.txt: $(MASK_BEFORE) $(MASK_AFTER) scripts/gds_layers.py
	@mkdir -p $(@D)
	$(call mask_compare,$(MASK_BEFORE),$(MASK_AFTER),$(OUT)/eco2/masks_changed.txt) > $@.log 2>&1 \
	  || { tail -4 $@.log; exit 1; }
	@mv $@.log $@
	@tail -1 $@

# Faulty copies of the start GDS, each with one shape changed. The Metal2
# copy must pass with Metal2 listed.
mask_cases := mask_metal2 mask_activ mask_cont mask_kept mask_unknown mask_missing
mask_edit   = $(PYTHON_EXE) scripts/gds_edit.py --input $(MASK_BEFORE) --out $(NEGATIVE_OUT)/$(1)/6_final.gds

mask-check-negative: NEGATIVE_OUT = $(OUT)/eco2/negatives
mask-check-negative: $(MASK_BEFORE) scripts/gds_layers.py scripts/gds_edit.py
	@rm -rf $(addprefix $(NEGATIVE_OUT)/,$(mask_cases))
	@mkdir -p $(addprefix $(NEGATIVE_OUT)/,$(mask_cases))

	@$(call mask_edit,mask_metal2) --layer 10/0 --move 0.2
	$(call mask_compare,$(MASK_BEFORE),$(NEGATIVE_OUT)/mask_metal2/6_final.gds,$(NEGATIVE_OUT)/mask_metal2/changed.txt) \
	  > $(NEGATIVE_OUT)/mask_metal2/check.log 2>&1 || { tail -4 $(NEGATIVE_OUT)/mask_metal2/check.log; exit 1; }
	@tail -1 $(NEGATIVE_OUT)/mask_metal2/check.log
	@grep -qx 'Metal2.drawing 10/0 metal' $(NEGATIVE_OUT)/mask_metal2/changed.txt \
	  || { echo "mask-check-negative: FAIL: Metal2 change not listed"; exit 1; }

	@$(call mask_edit,mask_activ) --layer 1/0 --add 1000 500
	$(call expect_failure,mask_activ,FAIL  changed outside the metal layers: Activ.drawing \(1/0. base\),\
	  $(call mask_compare,$(MASK_BEFORE),$(NEGATIVE_OUT)/mask_activ/6_final.gds,$(NEGATIVE_OUT)/mask_activ/changed.txt))

	@$(call mask_edit,mask_cont) --layer 6/0 --add 1200 600
	$(call expect_failure,mask_cont,FAIL  changed outside the metal layers: Cont.drawing \(6/0. base\),\
	  $(call mask_compare,$(MASK_BEFORE),$(NEGATIVE_OUT)/mask_cont/6_final.gds,$(NEGATIVE_OUT)/mask_cont/changed.txt))

	@$(call mask_edit,mask_kept) --layer 126/0 --move 0.5
	$(call expect_failure,mask_kept,FAIL  changed outside the metal layers: TopMetal1.drawing \(126/0. kept\),\
	  $(call mask_compare,$(MASK_BEFORE),$(NEGATIVE_OUT)/mask_kept/6_final.gds,$(NEGATIVE_OUT)/mask_kept/changed.txt))

	@$(call mask_edit,mask_unknown) --layer 255/0 --add 1000 500
	$(call expect_failure,mask_unknown,FAIL  layers not in the layer map: 255/0,\
	  $(call mask_compare,$(MASK_BEFORE),$(NEGATIVE_OUT)/mask_unknown/6_final.gds,$(NEGATIVE_OUT)/mask_unknown/changed.txt))

	$(call expect_failure,mask_missing,FAIL  .*does not exist,\
	  $(call mask_compare,$(MASK_BEFORE),$(NEGATIVE_OUT)/mask_missing/6_final.gds,$(NEGATIVE_OUT)/mask_missing/changed.txt))

# ---------------------------------------------------------------------------
# Equivalence reference
# ---------------------------------------------------------------------------
# A new flat synthesis builds untouched units in another shape, which a
# metal-only ECO cannot follow. So the reference keeps the start level's
# synthesized gates and takes only the cones of the changed registers from
# this level's synthesis of the patched copy. The changed registers are the
# FAILED counter's low half with its carry and the ID read-back bit 12.
ECO2_CHANGED := $(foreach bit,$(shell seq 16 31),u_core_regs.count_low[$(bit)]) \
                u_core_regs.count_carry[1] u_apb.apb_rdata[12]

.PHONY: eco2-reference eco2-equiv

eco2-reference: $(OUT)/eco2/reference.v

$(OUT)/eco2/reference.v: $(METAL_START)/1_synth.v $(OUT)/1_synth.v scripts/eco_reference.py scripts/netlist.py mk/eco2.mk
	@mkdir -p $(@D)
	python3 scripts/eco_reference.py --old $(METAL_START)/1_synth.v --new $(OUT)/1_synth.v \
	  --liberty $(eco_liberty) --changed $(ECO2_CHANGED) --out $@ --report $(OUT)/eco2/reference.txt

# The reference and the routed ECO netlist against the patched RTL, with the
# start level's synthesis stages as hints since most of their gates come
# from there
eco2-equiv: $(OUT)/eco2/equiv/report.json $(OUT)/eco2/equiv_final/report.json

$(OUT)/eco2/equiv/report.json: $(OUT)/eco2/reference.v $(RTL_FILES) tools/tools.mk tools/remove_port.py
	$(call equivalence,$(OUT)/eco2/reference.v,$(METAL_START)/synth_stages,$(OUT)/eco2/equiv)

$(OUT)/eco2/equiv_final/report.json: $(OUT)/6_final.v $(RTL_FILES) tools/tools.mk tools/remove_port.py
	$(call equivalence,$(OUT)/6_final.v,$(METAL_START)/synth_stages,$(OUT)/eco2/equiv_final)

# ---------------------------------------------------------------------------
# Changed registers
# ---------------------------------------------------------------------------
# Next-state functions compared register by register. The two syntheses
# must differ in exactly the listed registers, and so must the start
# netlist and the reference, whose other cells must be the start's. The
# reference must match this level's synthesis everywhere.
next_state = python3 scripts/next_state.py --liberty $(eco_liberty) --old $(1) --new $(2) --report $(3)

.PHONY: eco2-registers eco2-reference-negative

eco2-registers: $(addprefix $(OUT)/eco2/registers_,synth.txt reference.txt match.txt)

$(OUT)/eco2/registers_synth.txt: $(METAL_START)/1_synth.v $(OUT)/1_synth.v scripts/next_state.py mk/eco2.mk
	$(call next_state,$(METAL_START)/1_synth.v,$(OUT)/1_synth.v,$@.new) --changed $(ECO2_CHANGED)
	@mv $@.new $@

$(OUT)/eco2/registers_reference.txt: $(METAL_START)/1_synth.v $(OUT)/eco2/reference.v scripts/next_state.py
	$(call next_state,$(METAL_START)/1_synth.v,$(OUT)/eco2/reference.v,$@.new) --changed $(ECO2_CHANGED) --cells
	@mv $@.new $@

$(OUT)/eco2/registers_match.txt: $(OUT)/eco2/reference.v $(OUT)/1_synth.v scripts/next_state.py
	$(call next_state,$(OUT)/eco2/reference.v,$(OUT)/1_synth.v,$@.new)
	@mv $@.new $@

# A register name that matches nothing stops the reference, and a list
# without ID bit 12 fails the comparison of the two syntheses.
eco2-reference-negative: NEGATIVE_OUT = $(OUT)/eco2/negatives
eco2-reference-negative: $(METAL_START)/1_synth.v $(OUT)/1_synth.v scripts/eco_reference.py scripts/next_state.py
	@rm -rf $(addprefix $(NEGATIVE_OUT)/,reference_name registers_list)
	@mkdir -p $(addprefix $(NEGATIVE_OUT)/,reference_name registers_list)
	$(call expect_failure,reference_name,changed register u_core_regs.count_low\[99\] matches no register,\
	  python3 scripts/eco_reference.py --old $(METAL_START)/1_synth.v --new $(OUT)/1_synth.v \
	    --liberty $(eco_liberty) --changed $(filter-out u_apb.apb_rdata[12],$(ECO2_CHANGED)) u_core_regs.count_low[99] \
	    --out $(NEGATIVE_OUT)/reference_name/reference.v --report $(NEGATIVE_OUT)/reference_name/reference.txt)
	$(call expect_failure,registers_list,FAIL  reg u_apb.apb_rdata\[12\]/D differs but is not listed,\
	  $(call next_state,$(METAL_START)/1_synth.v,$(OUT)/1_synth.v,$(NEGATIVE_OUT)/registers_list/registers.txt) \
	    --changed $(filter-out u_apb.apb_rdata[12],$(ECO2_CHANGED)))

# ---------------------------------------------------------------------------
# Slack at the changed registers
# ---------------------------------------------------------------------------
# Before and after ECO 2, on each level's sign-off parasitics
eco2_slack_run = CORNER=$(2) DEF=$(1)/6_final.def SPEF=$(BUILD)/signoff/$(notdir $(1))/parasitics/$(2).spef \
  SDC_FILES="$(SDC_FILES)" PINS=eco/eco2_endpoints.txt OUT=$@ openroad -no_splash -exit scripts/eco_endpoints.tcl \
  > $@.log 2>&1 || { tail -5 $@.log; exit 1; }

.PHONY: eco2-slack

eco2-slack: $(OUT)/eco2/slack.txt

$(OUT)/eco2/slack_start_%.txt: $(METAL_START)/6_final.def scripts/eco_endpoints.tcl eco/eco2_endpoints.txt
	$(call eco2_slack_run,$(METAL_START),$*)

$(OUT)/eco2/slack_eco_%.txt: $(OUT)/6_final.def scripts/eco_endpoints.tcl eco/eco2_endpoints.txt
	$(call eco2_slack_run,$(OUT),$*)

$(OUT)/eco2/slack.txt: $(foreach side,start eco,$(foreach corner,slow_1p08V_125C fast_1p32V_m40C,\
    $(OUT)/eco2/slack_$(side)_$(corner).txt)) scripts/eco_slack.py
	python3 scripts/eco_slack.py --start-slow $(OUT)/eco2/slack_start_slow_1p08V_125C.txt \
	  --start-fast $(OUT)/eco2/slack_start_fast_1p32V_m40C.txt --eco-slow $(OUT)/eco2/slack_eco_slow_1p08V_125C.txt \
	  --eco-fast $(OUT)/eco2/slack_eco_fast_1p32V_m40C.txt > $@

# ---------------------------------------------------------------------------
# Pictures
# ---------------------------------------------------------------------------
# Module sites of a spares level, and the wiring of each ECO 2 change with
# the spares that it uses
.PHONY: spares-picture

spares-picture: $(if $(METAL_FROM),$(OUT)/eco2/changes.png,$(OUT)/spares.png)

$(OUT)/spares.png: $(OUT)/6_final.def $(OUT)/reports/3_place_spares.tsv scripts/spares_picture.py
	python3 scripts/spares_picture.py --def $< --sites $(OUT)/reports/3_place_spares.tsv --image $@

$(OUT)/eco2/changes.png: $(OUT)/6_final.def scripts/spares_picture.py
	python3 scripts/spares_picture.py --def $< --changes $(OUT)/eco2/touched_failed.txt \
	  $(OUT)/eco2/touched_id.txt --image $@

doc/spares_160.png: $(BUILD)/rsdec_160_spares/spares.png
	convert $< -resize 1000x -colors 64 $@

doc/eco2_160.png: $(BUILD)/rsdec_160_eco2/eco2/changes.png
	convert $< -resize 1000x -colors 64 $@
