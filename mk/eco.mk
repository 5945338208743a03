# ---------------------------------------------------------------------------
# eco.mk  Release 1.1: the check reserve as an ECO on release 1.0's layouts
# ---------------------------------------------------------------------------
# The change to RTL, model and bench is a set of patches in eco/, applied to
# a copy of release 1.0's files under the build folder. The ECO levels read
# that copy, and their layouts start from release 1.0's routed databases.

include tools/eco.mk

ECO_SRC     := $(BUILD)/eco/src
ECO_PATCHES := $(wildcard eco/rtl.patch eco/model.patch eco/tb.patch)
ECO_BASE    := $(shell find rtl tb model -type f | sort)

.PHONY: eco-src

eco-src: $(ECO_SRC)/applied

# The copy is made again only when a patch or a file of release 1.0 changes.
# Both ECO levels may run this at once, so each run writes its own new sum.
$(BUILD)/eco/src.sum: $(ECO_BASE) $(ECO_PATCHES) FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.$$$$; \
	  if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

$(ECO_SRC)/applied: $(BUILD)/eco/src.sum
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb model $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	touch $@

# The patched RTL files of an ECO level come from the copy.
$(filter $(ECO_SRC)/%,$(RTL_FILES)): $(ECO_SRC)/applied

# ---------------------------------------------------------------------------
# Vectors
# ---------------------------------------------------------------------------
# The reserve sets come from the patched model in the copy, so that release
# 1.0's generator and tests/cases stay as they are.
.PHONY: eco-vectors

eco-vectors: $(ECO_SRC)/applied
	python3 $(ECO_SRC)/model/gen_vectors.py --reserve eco/cases

# ---------------------------------------------------------------------------
# ECO layout
# ---------------------------------------------------------------------------
# The cones of the new and changed registers come from the level's own
# synthesis of the patched copy. The changed registers of release 1.0 are
# the array's check flag and the CONTROL read-back bits.
ECO_START   := $(BUILD)/$(ECO_FROM)
ECO_CHANGED := u_sequencer.check_negative u_apb.apb_rdata[8] u_apb.apb_rdata[9] \
               u_apb.apb_rdata[10] u_apb.apb_rdata[11]
eco_liberty := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
               $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)

ifneq ($(ECO_FROM),)
$(OUT)/eco/edits.tcl: $(ECO_START)/6_final.v $(OUT)/1_synth.v scripts/eco_cone.py scripts/netlist.py mk/eco.mk
	@mkdir -p $(@D)
	python3 scripts/eco_cone.py --old $(ECO_START)/6_final.v --new $(OUT)/1_synth.v \
	  --liberty $(eco_liberty) --changed $(ECO_CHANGED) --tcl $@ --report $(OUT)/eco/cones.txt

$(OUT)/6_final.sum: $(ECO_START)/6_final.odb $(OUT)/eco/edits.tcl flow/eco_reserve.tcl flow/scan.tcl \
                    $(ECO_TOOL_FILES) $(FLOW_SETUP) FORCE
	$(digest)

$(OUT)/6_final.def: $(OUT)/6_final.sum
	$(call layout,eco_reserve,6_final,ECO_START_DB=$(ECO_START)/6_final.odb $(ECO_LAYOUT_ENV))
endif

# ---------------------------------------------------------------------------
# ECO record
# ---------------------------------------------------------------------------
.PHONY: eco-report

eco-report: $(OUT)/eco/changes.txt $(OUT)/eco/region.png

$(OUT)/eco/changes.txt: $(ECO_START)/6_final.def $(OUT)/6_final.def scripts/eco_changes.py
	python3 scripts/eco_changes.py --start $(ECO_START)/6_final.def --final $(OUT)/6_final.def \
	  --added $(OUT)/eco/added.txt --edit $(OUT)/eco/edit.txt > $@

$(OUT)/eco/region.png: $(OUT)/eco/changes.txt scripts/eco_picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(OUT)/6_final.def CELLS=$(OUT)/eco/added.txt FRAME=$(OUT)/eco/edit.txt IMAGE=$@ \
	  openroad -gui -no_splash -exit scripts/eco_picture.tcl > $(OUT)/logs/eco_picture.log 2>&1

doc/eco_region.png: $(BUILD)/rsdec_eco1/eco/region.png
	convert $< -resize 1000x -colors 64 $@

# Slack at the new and changed registers' data pins and at the memory enable
# of the list port, before and after the ECO, on sign-off's parasitics
eco_slack_run = CORNER=$(2) DEF=$(1)/6_final.def SPEF=$(BUILD)/signoff/$(notdir $(1))/parasitics/$(2).spef \
  SDC_FILES="$(SDC_FILES)" PINS=eco/endpoints.txt OUT=$@ openroad -no_splash -exit scripts/eco_endpoints.tcl \
  > $@.log 2>&1 || { tail -5 $@.log; exit 1; }

eco-report: $(OUT)/eco/slack.txt

$(OUT)/eco/slack_start_%.txt: $(ECO_START)/6_final.def scripts/eco_endpoints.tcl eco/endpoints.txt
	$(call eco_slack_run,$(ECO_START),$*)

$(OUT)/eco/slack_eco_%.txt: $(OUT)/6_final.def scripts/eco_endpoints.tcl eco/endpoints.txt
	$(call eco_slack_run,$(OUT),$*)

$(OUT)/eco/slack.txt: $(foreach side,start eco,$(foreach corner,slow_1p08V_125C fast_1p32V_m40C,\
    $(OUT)/eco/slack_$(side)_$(corner).txt)) scripts/eco_slack.py
	python3 scripts/eco_slack.py --start-slow $(OUT)/eco/slack_start_slow_1p08V_125C.txt \
	  --start-fast $(OUT)/eco/slack_start_fast_1p32V_m40C.txt --eco-slow $(OUT)/eco/slack_eco_slow_1p08V_125C.txt \
	  --eco-fast $(OUT)/eco/slack_eco_fast_1p32V_m40C.txt > $@

# ---------------------------------------------------------------------------
# Equivalence of the ECO netlist with the patched RTL
# ---------------------------------------------------------------------------
.PHONY: eco-equiv

eco-equiv: $(OUT)/eco/equiv/report.json

$(OUT)/eco/equiv/report.json: $(OUT)/6_final.v $(RTL_FILES) tools/tools.mk tools/remove_port.py
	$(call equivalence,$(OUT)/6_final.v,$(OUT)/synth_stages,$(OUT)/eco/equiv)

# ---------------------------------------------------------------------------
# Equivalence reference
# ---------------------------------------------------------------------------
# As for ECO 2 (plan section 15.5): a new flat synthesis of the patched copy
# builds the untouched Chien unit in another shape, which the ECO keeps from
# release 1.0. So the reference keeps release 1.0's synthesized gates and
# takes only the new registers and the cones of the new and changed
# registers from this level's synthesis. The new registers are the reserve
# registers of the APB, core register and sequencer units, and bits 5 to 8
# of the configuration holding and pending registers, which the patch
# widens from five bits to nine.
ECO_ADDED := $(foreach bit,5 6 7 8,u_apb.config_hold[$(bit)] u_core_regs.pending_value[$(bit)]) \
             $(foreach bit,0 1 2 3,u_apb.control_reserve[$(bit)] u_apb.wdata_reserve_q[$(bit)] \
             u_core_regs.check_reserve[$(bit)]) $(foreach bit,0 1 2 3 4 5 6 7,u_sequencer.ctx_reserve[$(bit)])

eco_reference = python3 scripts/eco_reference.py --old $(ECO_START)/1_synth.v --new $(OUT)/1_synth.v \
  --liberty $(eco_liberty) --prefix eco1_

.PHONY: eco-reference eco-registers eco-reference-equiv eco-reference-negative

eco-reference: $(OUT)/eco/reference.v

$(OUT)/eco/reference.v: $(ECO_START)/1_synth.v $(OUT)/1_synth.v scripts/eco_reference.py scripts/netlist.py mk/eco.mk
	@mkdir -p $(@D)
	$(eco_reference) --added $(ECO_ADDED) --changed $(ECO_CHANGED) --out $@ --report $(OUT)/eco/reference.txt

# The reference against the patched RTL, with release 1.0's synthesis stages
# as hints since most of its gates come from there
eco-reference-equiv: $(OUT)/eco/equiv_reference/report.json

$(OUT)/eco/equiv_reference/report.json: $(OUT)/eco/reference.v $(RTL_FILES) tools/tools.mk tools/remove_port.py
	$(call equivalence,$(OUT)/eco/reference.v,$(ECO_START)/synth_stages,$(OUT)/eco/equiv_reference)

# Next-state functions register by register. Release 1.0's synthesis and
# this level's must differ in exactly the changed registers, apart from the
# new ones, and so must release 1.0's netlist and the reference, whose other
# cells must be release 1.0's. The reference must match this level's
# synthesis everywhere.
eco_next_state = python3 scripts/next_state.py --liberty $(eco_liberty) --old $(1) --new $(2) --report $(3)

eco-registers: $(addprefix $(OUT)/eco/registers_,synth.txt reference.txt match.txt)

$(OUT)/eco/registers_synth.txt: $(ECO_START)/1_synth.v $(OUT)/1_synth.v scripts/next_state.py mk/eco.mk
	$(call eco_next_state,$(ECO_START)/1_synth.v,$(OUT)/1_synth.v,$@.new) --changed $(ECO_CHANGED) --added $(ECO_ADDED)
	@mv $@.new $@

$(OUT)/eco/registers_reference.txt: $(ECO_START)/1_synth.v $(OUT)/eco/reference.v scripts/next_state.py mk/eco.mk
	$(call eco_next_state,$(ECO_START)/1_synth.v,$(OUT)/eco/reference.v,$@.new) --changed $(ECO_CHANGED) \
	  --added $(ECO_ADDED) --cells
	@mv $@.new $@

$(OUT)/eco/registers_match.txt: $(OUT)/eco/reference.v $(OUT)/1_synth.v scripts/next_state.py
	$(call eco_next_state,$(OUT)/eco/reference.v,$(OUT)/1_synth.v,$@.new)
	@mv $@.new $@

# A new register left off the list stops the reference, and a list without
# CONTROL read-back bit 11 fails the comparison of the two syntheses.
eco-reference-negative: NEGATIVE_OUT = $(OUT)/eco/negatives
eco-reference-negative: $(ECO_START)/1_synth.v $(OUT)/1_synth.v scripts/eco_reference.py scripts/next_state.py
	@rm -rf $(addprefix $(NEGATIVE_OUT)/,reference_added registers_list)
	@mkdir -p $(addprefix $(NEGATIVE_OUT)/,reference_added registers_list)
	$(call expect_failure,reference_added,registers only in the new netlist. first u_apb.config_hold\[5\],\
	  $(eco_reference) --added $(filter-out u_apb.config_hold[5],$(ECO_ADDED)) --changed $(ECO_CHANGED) \
	    --out $(NEGATIVE_OUT)/reference_added/reference.v --report $(NEGATIVE_OUT)/reference_added/reference.txt)
	$(call expect_failure,registers_list,FAIL  reg u_apb.apb_rdata\[11\]/D differs but is not listed,\
	  $(call eco_next_state,$(ECO_START)/1_synth.v,$(OUT)/1_synth.v,$(NEGATIVE_OUT)/registers_list/registers.txt) \
	    --changed $(filter-out u_apb.apb_rdata[11],$(ECO_CHANGED)) --added $(ECO_ADDED))
