# ---------------------------------------------------------------------------
# grade.mk  Memory read and port paths of the 160 MHz grade
# ---------------------------------------------------------------------------

.PHONY: grade-paths

# Worst slack of each memory's read, scan and output paths and of the port
# groups, on sign-off's parasitics of the level
grade-paths: $(OUT)/grade/paths_slow_1p08V_125C.txt $(OUT)/grade/paths_fast_1p32V_m40C.txt

$(OUT)/grade/paths_%.txt: $(OUT)/6_final.def $(BUILD)/signoff/$(LEVEL)/parasitics/%.spef scripts/grade_paths.tcl
	@mkdir -p $(@D)
	CORNER=$* DEF=$< SPEF=$(BUILD)/signoff/$(LEVEL)/parasitics/$*.spef SDC_FILES="$(SDC_FILES)" OUT=$@ \
	  openroad -no_splash -exit scripts/grade_paths.tcl > $@.log 2>&1 || { tail -5 $@.log; exit 1; }

# Layout picture of the routed base grade for the documents
doc/layout_160.png: $(BUILD)/rsdec_160/6_final.png
	convert $< -resize 1000x -colors 64 $@
