# ---------------------------------------------------------------------------
# views.mk  Hand-off views of each level and their read-back
# ---------------------------------------------------------------------------

include tools/views.mk

.PHONY: views views-level views-check views-check-level

VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_MODES   := func shift
VIEWS        := $(OUT)/views
VIEWS_WORK   := $(OUT)/views_work
PARASITICS   := $(BUILD)/signoff/$(LEVEL)/parasitics
VIEW_JOBS    ?= 2
VIEW_TIMER   ?= sta -no_splash -exit

view_kit   := $(PDK_ROOT)/ihp-sg13g2/libs.ref
view_lefs  := $(view_kit)/sg13g2_stdcell/lef/sg13g2_tech.lef $(view_kit)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
              $(foreach macro,$(MACROS),$(view_kit)/sg13g2_sram/lef/$(macro).lef)
view_map   := $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map
view_spefs := $(foreach corner,$(VIEW_CORNERS),$(PARASITICS)/$(corner).spef)
view_files := $(VIEWS)/rsdec.gds $(VIEWS)/rsdec.lef $(VIEWS)/rsdec.v $(VIEWS)/rsdec_physical.v \
              $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/rsdec_$(corner).lib $(VIEWS)/rsdec_$(corner).spef) \
              $(foreach mode,$(VIEW_MODES),$(VIEWS)/rsdec_$(mode).sdc)

# Constraint files of a mode, as sign-off reads them, for a level that has a
# sign-off configuration
mode_sdc = $(if $(wildcard signoff/$(LEVEL).toml),$(shell python3 -c 'import sys, tomllib; \
  modes = tomllib.load(open(sys.argv[1], "rb"))["mode"]; \
  print(" ".join(next(mode["sdc"] for mode in modes if mode["name"] == sys.argv[2])))' signoff/$(LEVEL).toml $(1)))
view_sdc := $(sort $(foreach mode,$(VIEW_MODES),$(call mode_sdc,$(mode))))

view_env = STAGE_DIR=$(OUT) VIEWS_DIR=$(VIEWS) VIEWS_WORK=$(VIEWS_WORK) VIEWS_PARASITICS=$(PARASITICS) \
  $(foreach mode,$(VIEW_MODES),VIEWS_SDC_$(mode)="$(call mode_sdc,$(mode))")

# $(1) script, $(2) log name, $(3) more environment
define view_session
	@mkdir -p $(VIEWS) $(VIEWS_WORK)
	$(view_env) $(3) $(call VIEWS_SESSION,$(1),$(2)) > $(VIEWS_WORK)/$(2).log 2>&1 \
	  || { tail -20 $(VIEWS_WORK)/$(2).log; exit 1; }
endef

# A read-back session fails on any warning of the timer, such as a name that
# the netlist lacks. $(1) script, $(2) log name, $(3) environment
define view_timer
	$(3) $(VIEW_TIMER) scripts/views/$(1).tcl > $(VIEWS_WORK)/$(2).log 2>&1 \
	  || { tail -20 $(VIEWS_WORK)/$(2).log; exit 1; }
	@if grep -q -i '^warning\|^error' $(VIEWS_WORK)/$(2).log; then \
	  grep -i '^warning\|^error' $(VIEWS_WORK)/$(2).log | head; rm $@; exit 1; fi
endef

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------
# Every level is tried, and the target fails after the last if one failed.
views:
	status=0; for level in $(LEVELS); do $(MAKE) -j $(VIEW_JOBS) LEVEL=$$level views-level || status=1; done; \
	  exit $$status

views-level: $(view_files)

# Sign-off's own extraction. A whole sign-off run leaves it too, and it is
# run here only where the routed layout is newer.
$(view_spefs) &: $(OUT)/6_final.def
	@mkdir -p $(BUILD)/signoff
	signoff run signoff/$(LEVEL).toml -D build=$(BUILD) --only parasitics --out $(BUILD)/signoff/$(LEVEL) \
	  -j $(VIEW_JOBS) > $(BUILD)/signoff/$(LEVEL).parasitics.log 2>&1 \
	  || { tail -3 $(BUILD)/signoff/$(LEVEL).parasitics.log; exit 1; }

# The flow's GDS already holds the cells' and memories' layouts.
$(VIEWS)/rsdec.gds: $(OUT)/6_final.gds
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/rsdec.lef $(VIEWS)/rsdec.v $(VIEWS)/rsdec_physical.v &: $(OUT)/6_final.odb scripts/views/abstract.tcl \
    scripts/views/abstract.py scripts/views/load.tcl tools/views.mk
	$(call view_session,abstract,abstract)
	python3 scripts/views/abstract.py --blocked $(VIEWS_WORK)/abstract_blocked.lef \
	  --routed $(VIEWS_WORK)/abstract_routed.lef --out $(VIEWS)/rsdec.lef
	rm $(VIEWS_WORK)/abstract_routed.lef

$(VIEWS)/rsdec_%.lib: $(OUT)/6_final.odb $(PARASITICS)/%.spef scripts/views/model.tcl scripts/views/load.tcl \
    tools/views.mk $(view_sdc)
	$(call view_session,model,model_$*,VIEWS_CORNER=$*)

$(VIEWS)/rsdec_%.sdc: $(OUT)/6_final.odb $(view_spefs) scripts/views/constraints.tcl scripts/views/load.tcl \
    tools/views.mk $(view_sdc)
	$(call view_session,constraints,constraints_$*,VIEWS_MODE=$*)

$(VIEWS)/rsdec_%.spef: $(PARASITICS)/%.spef
	@mkdir -p $(VIEWS)
	cp $< $@

# ---------------------------------------------------------------------------
# Read-back
# ---------------------------------------------------------------------------
# The LEF and GDS are read in KLayout, the Liberty, netlist, SPEF and SDC in
# OpenSTA. Port slacks from the Liberty must equal the block's own within
# 5 ps. Those from the netlist and SPEF are compared with the block timed with
# a gate's inputs one by one, as OpenSTA times them, and may differ by 10 ps,
# because the two timers compute output slews apart where an input ramp is
# slow (4.5 ps at most on the four release 1.3 levels). The joint-input
# effect, the block's own hold slack against the one-by-one slack, makes
# OpenSTA's flat timing of the netlist and SPEF views optimistic by that
# much. So the block is also timed at its port budgets, in each mode and
# corner, both ways, and every port must meet its hold budget as the block's
# own timer times it: the effect at a port may then reach, but not exceed,
# the hold margin that the block keeps there, and a chip that meets the
# budgets is safe with either timer (doc/integration.rst, section 10).
views-check:
	status=0; for level in $(LEVELS); do $(MAKE) -j $(VIEW_JOBS) LEVEL=$$level views-check-level || status=1; done; \
	  exit $$status

view_budgets := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(mode)_$(corner)))

views-check-level: $(foreach corner,$(VIEW_CORNERS),$(addprefix $(VIEWS_WORK)/ports_,block_$(corner).txt \
    single_$(corner).txt model_$(corner).txt netlist_$(corner).txt)) $(foreach mode,$(VIEW_MODES),$(VIEWS_WORK)/read_$(mode).txt) \
    $(foreach budget,$(view_budgets),$(VIEWS_WORK)/budget_joint_$(budget).txt) $(view_files)
	$(PYTHON_EXE) scripts/views/check_pins.py --def $(OUT)/6_final.def --lef $(VIEWS)/rsdec.lef \
	  --gds $(VIEWS)/rsdec.gds --kit-lef $(view_lefs) --map $(view_map) > $(VIEWS_WORK)/pins.log 2>&1; \
	  status=$$?; grep -v '^Warning: No mapping' $(VIEWS_WORK)/pins.log; exit $$status
	cat $(foreach mode,$(VIEW_MODES),$(VIEWS_WORK)/read_$(mode).txt)
	for corner in $(VIEW_CORNERS); do \
	  python3 scripts/views/compare_ports.py --block $(VIEWS_WORK)/ports_block_$$corner.txt \
	    --view $(VIEWS_WORK)/ports_model_$$corner.txt --name Liberty --tolerance-ns 0.005 || exit 1; \
	  python3 scripts/views/compare_ports.py --block $(VIEWS_WORK)/ports_single_$$corner.txt \
	    --view $(VIEWS_WORK)/ports_netlist_$$corner.txt --name netlist --tolerance-ns 0.010 || exit 1; \
	done
	for budget in $(view_budgets); do \
	  python3 scripts/views/check_budget_hold.py --joint $(VIEWS_WORK)/budget_joint_$$budget.txt \
	    --single $(VIEWS_WORK)/budget_single_$$budget.txt --mode $${budget%%_*} || exit 1; \
	done
	@# The comparison is seen to fail on a netlist table with one hold slack
	@# 40 ps off, and the budget check on a table with one hold slack below
	@# zero.
	awk 'NR > 1 && $$4 ~ /^-?[0-9]/ && !done { $$4 = sprintf("%.4f", $$4 + 0.040); done = 1 } { print }' \
	  $(VIEWS_WORK)/ports_netlist_slow_1p08V_125C.txt > $(VIEWS_WORK)/ports_netlist_faulty.txt
	if python3 scripts/views/compare_ports.py --block $(VIEWS_WORK)/ports_single_slow_1p08V_125C.txt \
	    --view $(VIEWS_WORK)/ports_netlist_faulty.txt --name 'faulty table' --tolerance-ns 0.010; then \
	  echo "views-check: the comparison passed a faulty table"; exit 1; fi
	awk 'NR > 1 && $$4 ~ /^-?[0-9]/ && !done { $$4 = "-0.0010"; done = 1 } { print }' \
	  $(VIEWS_WORK)/budget_joint_func_slow_1p08V_125C.txt > $(VIEWS_WORK)/budget_joint_faulty.txt
	if python3 scripts/views/check_budget_hold.py --joint $(VIEWS_WORK)/budget_joint_faulty.txt \
	    --single $(VIEWS_WORK)/budget_single_func_slow_1p08V_125C.txt --mode 'faulty table'; then \
	  echo "views-check: the budget check passed a faulty table"; exit 1; fi

$(VIEWS_WORK)/boundary.sdc: $(VIEWS)/rsdec_func.sdc scripts/views/boundary.py
	python3 scripts/views/boundary.py $< --out $@

$(VIEWS_WORK)/model_top.v: $(VIEWS)/rsdec.v scripts/views/wrapper.py
	python3 scripts/views/wrapper.py $< --out $@

view_ports = VIEWS_DIR=$(VIEWS) VIEWS_CORNER=$* VIEWS_BOUNDARY=$(VIEWS_WORK)/boundary.sdc VIEWS_PORTS=$@

$(VIEWS_WORK)/ports_block_%.txt $(VIEWS_WORK)/ports_single_%.txt &: $(OUT)/6_final.odb $(PARASITICS)/%.spef \
    $(VIEWS_WORK)/boundary.sdc scripts/views/block_ports.tcl scripts/views/ports.tcl scripts/views/load.tcl \
    tools/views.mk $(VIEWS_SINGLE_TCL)
	$(call view_session,block_ports,ports_block_$*,VIEWS_DIR=$(VIEWS) VIEWS_CORNER=$* \
	  VIEWS_BOUNDARY=$(VIEWS_WORK)/boundary.sdc VIEWS_PORTS=$(VIEWS_WORK)/ports_block_$*.txt \
	  VIEWS_PORTS_SINGLE=$(VIEWS_WORK)/ports_single_$*.txt VIEWS_SINGLE_TCL=$(VIEWS_SINGLE_TCL))

# At the budgets of one mode and corner; the stem is MODE_CORNER.
$(VIEWS_WORK)/budget_joint_%.txt $(VIEWS_WORK)/budget_single_%.txt &: $(OUT)/6_final.odb $(view_spefs) \
    $(foreach mode,$(VIEW_MODES),$(VIEWS)/rsdec_$(mode).sdc) scripts/views/budget_ports.tcl scripts/views/ports.tcl \
    scripts/views/load.tcl tools/views.mk $(VIEWS_SINGLE_TCL)
	$(call view_session,budget_ports,budget_$*,VIEWS_MODE=$(firstword $(subst _, ,$*)) \
	  VIEWS_CORNER=$(patsubst $(firstword $(subst _, ,$*))_%,%,$*) \
	  VIEWS_PORTS=$(VIEWS_WORK)/budget_joint_$*.txt VIEWS_PORTS_SINGLE=$(VIEWS_WORK)/budget_single_$*.txt \
	  VIEWS_SINGLE_TCL=$(VIEWS_SINGLE_TCL))

# The SPEF names the antenna diodes, so it is read with the netlist that
# holds them.
$(VIEWS_WORK)/ports_model_%.txt: $(VIEWS)/rsdec_%.lib $(VIEWS_WORK)/model_top.v $(VIEWS_WORK)/boundary.sdc \
    scripts/views/read_model.tcl scripts/views/ports.tcl
	$(call view_timer,read_model,ports_model_$*,$(view_ports) VIEWS_WRAPPER=$(VIEWS_WORK)/model_top.v)

$(VIEWS_WORK)/ports_netlist_%.txt: $(VIEWS)/rsdec_physical.v $(VIEWS)/rsdec_%.spef $(VIEWS_WORK)/boundary.sdc \
    scripts/views/read_netlist.tcl scripts/views/ports.tcl
	$(call view_timer,read_netlist,ports_netlist_$*,$(view_ports))

$(VIEWS_WORK)/read_%.txt: $(VIEWS)/rsdec.v $(VIEWS)/rsdec_%.sdc scripts/views/read_constraints.tcl
	$(call view_timer,read_constraints,read_$*,VIEWS_DIR=$(VIEWS) VIEWS_MODE=$* VIEWS_SUMMARY=$@)
