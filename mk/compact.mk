# ---------------------------------------------------------------------------
# compact.mk  Tie cells and reset trees of the compact derivative
# ---------------------------------------------------------------------------

.PHONY: distribution distribution-negatives

distribution_lefs := $(check_cells)/lef/sg13g2_stdcell.lef $(foreach macro,$(MACROS),$(check_memory)/lef/$(macro).lef)
distribution       = python3 scripts/distribution.py --lef $(distribution_lefs) --tie-loads 8 --reset-depth --def $(1)

# Loads of each tie cell, and the depth of each reset tree against one of
# eight loads a level
distribution:
	$(call distribution,$(CHECK_DEF))

# The first scan enable buffer put behind the first tie group, and a reset pin put on the
# first leaf of the scan enable tree
distribution-negatives:
	@rm -rf $(NEGATIVE_OUT)/distribution_tie $(NEGATIVE_OUT)/distribution_reset
	@mkdir -p $(NEGATIVE_OUT)/distribution_tie $(NEGATIVE_OUT)/distribution_reset

	@$(break_input) --input $(CHECK_DEF) --out $(NEGATIVE_OUT)/distribution_tie/layout.def \
	  move-load --instance scan_en_tree_1 --pin A --net tie_group_1_net
	$(call expect_failure,distribution_tie,FAIL  every tie cell drives at most 8 loads.* drives scan_en_tree_1,\
	  $(call distribution,$(NEGATIVE_OUT)/distribution_tie/layout.def))

	@$(break_input) --input $(CHECK_DEF) --out $(NEGATIVE_OUT)/distribution_reset/layout.def \
	  move-load --instance '$(negative_flop)' --pin RESET_B --net scan_en_tree_net_1
	$(call expect_failure,distribution_reset,FAIL  reset tree of scan_en is [0-9]+ buffers deep,\
	  $(call distribution,$(NEGATIVE_OUT)/distribution_reset/layout.def))
	@echo "distribution-negatives: both rules failed on their faulty inputs"

# The routed base level beside the others
doc/layout_compact.png: $(BUILD)/rsdec_compact/6_final.png
	convert $< -resize 1000x -colors 64 $@
