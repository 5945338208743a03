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
$(BUILD)/eco/src.sum: $(ECO_BASE) $(ECO_PATCHES) FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_SRC)/applied: $(BUILD)/eco/src.sum
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb model $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	touch $@

# The patched RTL files of an ECO level come from the copy.
$(filter $(ECO_SRC)/%,$(RTL_FILES)): $(ECO_SRC)/applied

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
