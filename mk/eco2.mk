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
