# ---------------------------------------------------------------------------
# checks.mk  Scan shift, reset and clock checks
# ---------------------------------------------------------------------------

include tools/checks.mk

.PHONY: checks scan-shift reset-x clock-report check-negatives

# The routed layout by default; CHECK_STAGE=3_place checks the placed one.
CHECK_STAGE   ?= 6_final
CHECK_NETLIST ?= $(OUT)/$(CHECK_STAGE).v
CHECK_DEF     ?= $(OUT)/$(CHECK_STAGE).def
CHECK_OUT     ?= $(OUT)/checks
CHECK_SPEF    ?=

check_kit     := $(PDK_ROOT)/ihp-sg13g2/libs.ref
check_cells   := $(check_kit)/sg13g2_stdcell
check_memory  := $(check_kit)/sg13g2_sram
check_rc      := $(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
check_rules   := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# ---------------------------------------------------------------------------
# Models and views
# ---------------------------------------------------------------------------
check_memory_models := $(foreach macro,$(MACROS),$(check_memory)/verilog/$(macro).v) \
                       $(check_memory)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                       $(check_memory)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
check_cell_models   := $(check_cells)/verilog/sg13g2_udp.v $(check_cells)/verilog/sg13g2_stdcell.v
check_lefs          := $(check_cells)/lef/sg13g2_tech.lef $(check_cells)/lef/sg13g2_stdcell.lef \
                       $(foreach macro,$(MACROS),$(check_memory)/lef/$(macro).lef)

# Liberty of a corner: $(1) cell corner, $(2) memory corner
check_liberty = $(check_cells)/lib/sg13g2_stdcell_$(1).lib \
                $(foreach macro,$(MACROS),$(check_memory)/lib/$(macro)_$(2).lib)

check_corners := --corner slow $(call check_liberty,slow_1p08V_125C,slow_1p08V_125C) \
                 --corner typ  $(call check_liberty,typ_1p20V_25C,typ_1p20V_25C) \
                 --corner fast $(call check_liberty,fast_1p32V_m40C,fast_1p32V_m55C)

# First codeword of each level's latency vectors
check_codeword_rsdec            := tests/cases/latency.in.hex
check_codeword_rsdec_final      := tests/cases/final_latency.in.hex
check_codeword_rsdec_eco1       := tests/cases/latency.in.hex
check_codeword_rsdec_final_eco1 := tests/cases/final_latency.in.hex
check_codeword_rsdec_160        := tests/cases/latency.in.hex
check_codeword_rsdec_final_160  := tests/cases/final_latency.in.hex
check_codeword_rsdec_160_spares       := tests/cases/latency.in.hex
check_codeword_rsdec_final_160_spares := tests/cases/final_latency.in.hex
check_codeword_rsdec_160_eco2         := tests/cases/latency.in.hex
check_codeword_rsdec_final_160_eco2   := tests/cases/final_latency.in.hex
check_codeword_rsdec_compact          := tests/cases/latency.in.hex
check_codeword_rsdec_final_compact    := tests/cases/final_latency.in.hex

# Cells of the netlist run, for its register list
check_netlist_liberty := $(check_cells)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                         $(foreach macro,$(MACROS),$(check_memory)/lib/$(macro)_typ_1p20V_25C.lib)

# Levels whose layouts hold spare modules
CHECK_SPARES := $(filter $(LEVEL),$(SPARES_LEVELS) $(METAL_LEVELS) $(COMPACT_LEVELS))

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
checks: scan-shift reset-x clock-report

# Shift period of the tester, 25 MHz
scan-shift:
	python3 scripts/scan_shift.py --netlist $(CHECK_NETLIST) \
	  --liberty $(check_cells)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	  --macro-liberty $(foreach macro,$(MACROS),$(check_memory)/lib/$(macro)_typ_1p20V_25C.lib) \
	  --macro-models $(check_memory_models) --period-ns 40 \
	  --simulator "$(CHECK_SIMULATE)" --work $(CHECK_OUT)/scan_shift

reset-x:
	python3 scripts/reset_x.py --design $(DESIGN) --models $(check_cell_models) $(check_memory_models) \
	  --codeword $(check_codeword_$(LEVEL)) --simulator "$(CHECK_SIMULATE)" --work $(CHECK_OUT)/reset_x_rtl
	python3 scripts/reset_x.py --netlist $(CHECK_NETLIST) --models $(check_cell_models) $(check_memory_models) \
	  --liberty $(check_netlist_liberty) --codeword $(check_codeword_$(LEVEL)) --simulator "$(CHECK_SIMULATE)" --work $(CHECK_OUT)/reset_x

clock-report:
	python3 scripts/clock_report.py --def $(CHECK_DEF) --sdc $(SDC_FILES) --lef $(check_lefs) \
	  $(check_corners) $(foreach spef,$(CHECK_SPEF),--spef $(spef)) \
	  --rc-script $(check_rc) --rc-rules $(check_rules) \
	  --tool "$(CHECK_TIMER)" --work $(CHECK_OUT)/clock_report

# ---------------------------------------------------------------------------
# Negative runs
# ---------------------------------------------------------------------------
# Each check runs on a faulty copy of its input and must fail with the line
# that names the fault. A check that passes, or fails for another reason,
# fails the target.
NEGATIVE_OUT  ?= $(OUT)/negatives
negative_flop := u_output.out_valid$$_DFFE_PN0P_
negative_apb  := u_apb.addr_q[0]$$_DFF_PN0_
negative_core := u_output.skid_eop$$_DFFE_PN0P_
negative_plain := u_chien.found_ctx$$_DFF_P_
break_input   := python3 scripts/break_input.py

# Macro moved by one site: the final revision is held to the base layout,
# the base one to the rows that abut its halos.
negative_macro_rsdec            := FAIL  no row reaches into a halo
negative_macro_rsdec_final      := FAIL  macros placed as in the base revision
negative_macro_rsdec_eco1       := FAIL  macros placed as in the base revision
negative_macro_rsdec_final_eco1 := FAIL  macros placed as in the base revision
negative_macro_rsdec_160        := FAIL  macros placed as in the base revision
negative_macro_rsdec_final_160  := FAIL  macros placed as in the base revision
negative_macro_rsdec_160_spares       := FAIL  macros placed as in the base revision
negative_macro_rsdec_final_160_spares := FAIL  macros placed as in the base revision
negative_macro_rsdec_160_eco2         := FAIL  macros placed as in the base revision
negative_macro_rsdec_final_160_eco2   := FAIL  macros placed as in the base revision
negative_macro_rsdec_compact          := FAIL  u_list_0.u_macro [0-9.]+ um west of u_data_ring_3
negative_macro_rsdec_final_compact    := FAIL  macros placed as in the base revision

# The output unit's RTL, from release 1.0 or from the ECO's copy
negative_output_rtl := $(filter %rtl/rsdec_output.sv,$(RTL_FILES))

# $(1) case, $(2) expected line, $(3) check command
define expect_failure
	@echo "check-negatives: $(1)"
	@$(3) > $(NEGATIVE_OUT)/$(1)/check.log 2>&1; status=$$?; \
	  grep -E '$(2)' $(NEGATIVE_OUT)/$(1)/check.log | head -4 | sed 's/^/  /'; \
	  if [ $$status -eq 0 ]; then \
	    echo "check-negatives: FAIL: $(1) passed a faulty input"; exit 1; \
	  elif ! grep -qE '$(2)' $(NEGATIVE_OUT)/$(1)/check.log; then \
	    tail -5 $(NEGATIVE_OUT)/$(1)/check.log; \
	    echo "check-negatives: FAIL: $(1) exit $$status without the expected line"; exit 1; \
	  fi; \
	  echo "check-negatives: $(1) failed as expected, exit $$status"
endef

# $(1) netlist, $(2) work folder
negative_reset = python3 scripts/reset_x.py --netlist $(1) --models $(check_cell_models) $(check_memory_models) \
  --liberty $(check_netlist_liberty) --codeword $(check_codeword_$(LEVEL)) --simulator "$(CHECK_SIMULATE)" \
  --work $(2)

# The compact levels are held to their own base layout.
floorplan_base     := $(if $(filter $(LEVEL),$(COMPACT_LEVELS)),rsdec_compact,rsdec)
negative_floorplan = python3 scripts/check_floorplan.py --level $(LEVEL) --def $(1) \
  --netlist $(OUT)/1_synth.v --reference-def $(BUILD)/$(floorplan_base)/2_floorplan.def

# An empty expected line would match any failure.
check-negatives:
	@test -n "$(negative_macro_$(LEVEL))" || { echo "check-negatives: FAIL: no macro case for $(LEVEL)"; exit 1; }
	@rm -rf $(NEGATIVE_OUT)
	@mkdir -p $(addprefix $(NEGATIVE_OUT)/,floorplan_macro floorplan_pin floorplan_layer floorplan_chain \
	  scan_cut scan_swap scan_enable scan_last reset_netlist reset_register clock_cut \
	  $(dir reset_rtl/$(negative_output_rtl)))

	@$(break_input) --input $(FLOORPLAN_DEF) --out $(NEGATIVE_OUT)/floorplan_macro/3_place.def \
	  move-macro --wrapper u_list_0 --sites 1
	$(call expect_failure,floorplan_macro,$(negative_macro_$(LEVEL)),\
	  $(call negative_floorplan,$(NEGATIVE_OUT)/floorplan_macro/3_place.def))

	@$(break_input) --input $(FLOORPLAN_DEF) --out $(NEGATIVE_OUT)/floorplan_pin/3_place.def \
	  move-pin --pin 'pt_out_data[0]' --side west
	$(call expect_failure,floorplan_pin,FAIL  every signal pin is on its side.*pt_out_data\[0\],\
	  $(call negative_floorplan,$(NEGATIVE_OUT)/floorplan_pin/3_place.def))

	@$(break_input) --input $(FLOORPLAN_DEF) --out $(NEGATIVE_OUT)/floorplan_layer/3_place.def \
	  pin-layer --pin 'in_data[0]' --layer TopMetal1
	$(call expect_failure,floorplan_layer,FAIL  every signal pin is on its side.*in_data\[0\],\
	  $(call negative_floorplan,$(NEGATIVE_OUT)/floorplan_layer/3_place.def))

	@$(break_input) --input $(FLOORPLAN_DEF) --out $(NEGATIVE_OUT)/floorplan_chain/3_place.def \
	  cut-net --instance '$(negative_flop)' --pin SCD
	$(call expect_failure,floorplan_chain,FAIL  chain [0-7] runs from scan_in,\
	  $(call negative_floorplan,$(NEGATIVE_OUT)/floorplan_chain/3_place.def))

	@$(break_input) --input $(CHECK_NETLIST) --out $(NEGATIVE_OUT)/scan_cut/netlist.v \
	  tie-pin --instance '$(negative_flop)' --pin SCD --value "1'b0"
	$(call expect_failure,scan_cut,reaches 0 scan inputs,\
	  $(MAKE) -s scan-shift CHECK_NETLIST=$(NEGATIVE_OUT)/scan_cut/netlist.v CHECK_OUT=$(NEGATIVE_OUT)/scan_cut)

	@$(break_input) --input $(CHECK_NETLIST) --out $(NEGATIVE_OUT)/scan_swap/netlist.v \
	  swap-pin --instance '$(negative_flop)' '$(negative_apb)' --pin SCD
	$(call expect_failure,scan_swap,chain [0-7] mixes clocks,\
	  $(MAKE) -s scan-shift CHECK_NETLIST=$(NEGATIVE_OUT)/scan_swap/netlist.v CHECK_OUT=$(NEGATIVE_OUT)/scan_swap)

	@$(break_input) --input $(CHECK_NETLIST) --out $(NEGATIVE_OUT)/scan_enable/netlist.v \
	  tie-pin --instance '$(negative_flop)' --pin SCE --value "1'b0"
	$(call expect_failure,scan_enable,chain [0-7] sample [0-9]+ gave,\
	  $(MAKE) -s scan-shift CHECK_NETLIST=$(NEGATIVE_OUT)/scan_enable/netlist.v CHECK_OUT=$(NEGATIVE_OUT)/scan_enable)

	@$(break_input) --input $(CHECK_NETLIST) --out $(NEGATIVE_OUT)/scan_last/netlist.v \
	  cross-last --port 'scan_out[7]' --source '$(negative_core)'
	$(call expect_failure,scan_last,chain 7 ends on synchronizer first stage,\
	  $(MAKE) -s scan-shift CHECK_NETLIST=$(NEGATIVE_OUT)/scan_last/netlist.v CHECK_OUT=$(NEGATIVE_OUT)/scan_last)

	@$(break_input) --input $(CHECK_NETLIST) --out $(NEGATIVE_OUT)/reset_netlist/netlist.v \
	  tie-pin --instance '$(negative_flop)' --pin RESET_B --value "1'b1"
	$(call expect_failure,reset_netlist,out_valid is x at [0-9]+ ps. power-on,\
	  $(call negative_reset,$(NEGATIVE_OUT)/reset_netlist/netlist.v,$(NEGATIVE_OUT)/reset_netlist))

	@$(break_input) --input $(CHECK_NETLIST) --out $(NEGATIVE_OUT)/reset_register/netlist.v \
	  tie-pin --instance '$(negative_plain)' --pin D --value "1'bx"
	$(call expect_failure,reset_register,register $(firstword $(subst $$, ,$(negative_plain))).* is x at [0-9]+ ps. end of run,\
	  $(call negative_reset,$(NEGATIVE_OUT)/reset_register/netlist.v,$(NEGATIVE_OUT)/reset_register))

	@cp --parents $(RTL_FILES) $(NEGATIVE_OUT)/reset_rtl
	@cp $(DESIGN) $(NEGATIVE_OUT)/reset_rtl/design.json
	@$(break_input) --input $(negative_output_rtl) --out $(NEGATIVE_OUT)/reset_rtl/$(negative_output_rtl) \
	  drop-line --pattern "^ *out_valid *<= 1'b0;"
	$(call expect_failure,reset_rtl,out_valid is x at [0-9]+ ps. power-on,\
	  python3 scripts/reset_x.py --design $(NEGATIVE_OUT)/reset_rtl/design.json --root $(NEGATIVE_OUT)/reset_rtl \
	    --models $(check_cell_models) $(check_memory_models) --codeword $(check_codeword_$(LEVEL)) \
	    --simulator "$(CHECK_SIMULATE)" --work $(NEGATIVE_OUT)/reset_rtl/work)

	@$(break_input) --input $(CHECK_DEF) --out $(NEGATIVE_OUT)/clock_cut/layout.def cut-net --net pclk
	$(call expect_failure,clock_cut,no register takes pclk,\
	  $(MAKE) -s clock-report CHECK_DEF=$(NEGATIVE_OUT)/clock_cut/layout.def CHECK_OUT=$(NEGATIVE_OUT)/clock_cut)
	$(if $(CHECK_SPARES),@$(MAKE) --no-print-directory spare-negatives)
	@echo "check-negatives: every check failed on its faulty input"

# ---------------------------------------------------------------------------
# Negative runs on spare flops
# ---------------------------------------------------------------------------
# A spare flop passes by its name and its ties, so each case breaks one of
# the two, and the reach check fails on a layout with fewer modules. The renamed flop keeps every tie of a spare, and the flop with an
# unknown data input keeps its name.
negative_spare   := spare_000_flop
negative_renamed := u_output.held_flop
# Modules 000 to 099, the control sites among them, taken out of the routed
# layout leave the design cells beyond the spare reach. The compact levels
# have only about 100 modules, so they lose 000 to 049, and some remain to
# be measured.
negative_reach   := $(if $(filter $(LEVEL),$(COMPACT_LEVELS)),spare_0[0-4][0-9]_\S+,spare_0[0-9][0-9]_\S+)

.PHONY: spare-negatives

spare-negatives:
	@test -n "$(CHECK_SPARES)" || { echo "spare-negatives: FAIL: $(LEVEL) has no spare modules"; exit 1; }
	@rm -rf $(addprefix $(NEGATIVE_OUT)/,spare_floorplan spare_reset spare_name spare_reset_x spare_clock spare_reach)
	@mkdir -p $(addprefix $(NEGATIVE_OUT)/,spare_floorplan spare_reset spare_name spare_reset_x spare_clock spare_reach)

	@$(break_input) --input $(FLOORPLAN_DEF) --out $(NEGATIVE_OUT)/spare_floorplan/layout.def \
	  cut-net --instance '$(negative_spare)' --pin SCE
	$(call expect_failure,spare_floorplan,FAIL  [0-9]+ spare flops off the chains.*$(negative_spare) SCE,\
	  $(call negative_floorplan,$(NEGATIVE_OUT)/spare_floorplan/layout.def))

	@$(break_input) --input $(CHECK_NETLIST) --out $(NEGATIVE_OUT)/spare_reset/netlist.v \
	  swap-pin --instance '$(negative_spare)' '$(negative_flop)' --pin RESET_B
	$(call expect_failure,spare_reset,spare flop $(negative_spare): RESET_B is on .*not tied high,\
	  $(MAKE) -s scan-shift CHECK_NETLIST=$(NEGATIVE_OUT)/spare_reset/netlist.v CHECK_OUT=$(NEGATIVE_OUT)/spare_reset)

	@$(break_input) --input $(CHECK_NETLIST) --out $(NEGATIVE_OUT)/spare_name/netlist.v \
	  rename-instance --instance '$(negative_spare)' --name '$(negative_renamed)'
	$(call expect_failure,spare_name,1 of [0-9]+ flops are on no chain. first $(negative_renamed),\
	  $(MAKE) -s scan-shift CHECK_NETLIST=$(NEGATIVE_OUT)/spare_name/netlist.v CHECK_OUT=$(NEGATIVE_OUT)/spare_name)

	@$(break_input) --input $(CHECK_NETLIST) --out $(NEGATIVE_OUT)/spare_reset_x/netlist.v \
	  tie-pin --instance '$(negative_spare)' --pin D --value "1'bx"
	$(call expect_failure,spare_reset_x,register $(negative_spare) is x at [0-9]+ ps. end of run,\
	  $(call negative_reset,$(NEGATIVE_OUT)/spare_reset_x/netlist.v,$(NEGATIVE_OUT)/spare_reset_x))

	@$(break_input) --input $(CHECK_DEF) --out $(NEGATIVE_OUT)/spare_clock/layout.def \
	  cut-net --instance '$(negative_spare)' --pin CLK
	$(call expect_failure,spare_clock,[0-9]+ of [0-9]+ spare flops are clk sinks,\
	  $(MAKE) -s clock-report CHECK_DEF=$(NEGATIVE_OUT)/spare_clock/layout.def CHECK_OUT=$(NEGATIVE_OUT)/spare_clock)

	@$(break_input) --input $(CHECK_DEF) --out $(NEGATIVE_OUT)/spare_reach/layout.def \
	  drop-cells --pattern '$(negative_reach)'
	$(call expect_failure,spare_reach,FAIL  spare reach: every design cell within,\
	  python3 scripts/check_floorplan.py --level $(LEVEL) --def $(NEGATIVE_OUT)/spare_reach/layout.def \
	    $(call floorplan_spares,$(NEGATIVE_OUT)/spare_reach/layout.def))
	@echo "spare-negatives: every spare rule failed on its faulty input"

# ---------------------------------------------------------------------------
# Grade design files
# ---------------------------------------------------------------------------
# CI runs a grade level's bench and mutants only through the ECO level of its
# revision. That holds while the two design files differ in clk's period and
# the flow's constraint files alone.
eco_level_rsdec_160       := rsdec_eco1
eco_level_rsdec_final_160 := rsdec_final_eco1
grade_eco_design          := $(design_$(eco_level_$(LEVEL)))

.PHONY: grade-design grade-design-negative

grade-design:
	python3 scripts/grade_design.py --grade $(DESIGN) --eco $(grade_eco_design)

# A bench run left out of the grade's copy
grade-design-negative:
	@rm -rf $(NEGATIVE_OUT)/grade_design && mkdir -p $(NEGATIVE_OUT)/grade_design
	@$(break_input) --input $(DESIGN) --out $(NEGATIVE_OUT)/grade_design/design.json \
	  drop-line --pattern '"\+test=review"'
	$(call expect_failure,grade_design,FAIL  bench.plusargs differs,\
	  python3 scripts/grade_design.py --grade $(NEGATIVE_OUT)/grade_design/design.json --eco $(grade_eco_design))

# ---------------------------------------------------------------------------
# Spares design files
# ---------------------------------------------------------------------------
# CI runs a spares level's bench and mutants only through the grade level of
# its revision, which holds while both name the same design file.
grade_level_rsdec_160_spares       := rsdec_160
grade_level_rsdec_final_160_spares := rsdec_final_160
spares_grade                       := $(grade_level_$(LEVEL))

.PHONY: spares-design spares-design-negative

spares-design:
	python3 scripts/spares_design.py --spares signoff/$(LEVEL).toml --grade signoff/$(spares_grade).toml \
	  --make-design $(DESIGN)

# A copy that names the ECO 2 level's design file
spares-design-negative:
	@rm -rf $(NEGATIVE_OUT)/spares_design && mkdir -p $(NEGATIVE_OUT)/spares_design
	sed -E 's#^(design *= *)"[^"]*"#\1"$(design_$(subst _spares,_eco2,$(LEVEL)))"#' signoff/$(LEVEL).toml \
	  > $(NEGATIVE_OUT)/spares_design/$(LEVEL).toml
	$(call expect_failure,spares_design,FAIL  .* names the grade.s design file,\
	  python3 scripts/spares_design.py --spares $(NEGATIVE_OUT)/spares_design/$(LEVEL).toml \
	    --grade signoff/$(spares_grade).toml --make-design $(DESIGN))

# ---------------------------------------------------------------------------
# Compact design files
# ---------------------------------------------------------------------------
# Only clk's period and the SDC list may differ, because the compact levels run ECO 2's design at 140 MHz.
metal_level_rsdec_compact       := rsdec_160_eco2
metal_level_rsdec_final_compact := rsdec_final_160_eco2
compact_metal_design            := $(design_$(metal_level_$(LEVEL)))

.PHONY: compact-design compact-design-negative

compact-design:
	@test -n "$(compact_metal_design)" || { echo "compact-design: FAIL: $(LEVEL) is not a compact level"; exit 1; }
	python3 scripts/grade_design.py --grade $(DESIGN) --eco $(compact_metal_design)

# An RTL file, a bench run and the model left out of copies
compact-design-negative:
	@test -n "$(compact_metal_design)" || { echo "compact-design-negative: FAIL: $(LEVEL) is not a compact level"; exit 1; }
	@rm -rf $(addprefix $(NEGATIVE_OUT)/,compact_rtl compact_bench compact_model)
	@mkdir -p $(addprefix $(NEGATIVE_OUT)/,compact_rtl compact_bench compact_model)

	@$(break_input) --input $(DESIGN) --out $(NEGATIVE_OUT)/compact_rtl/design.json \
	  drop-line --pattern '/rsdec_output\.sv"'
	$(call expect_failure,compact_rtl,FAIL  files differs,\
	  python3 scripts/grade_design.py --grade $(NEGATIVE_OUT)/compact_rtl/design.json --eco $(compact_metal_design))

	@$(break_input) --input $(DESIGN) --out $(NEGATIVE_OUT)/compact_bench/design.json \
	  drop-line --pattern '"\+test=review"'
	$(call expect_failure,compact_bench,FAIL  bench.plusargs differs,\
	  python3 scripts/grade_design.py --grade $(NEGATIVE_OUT)/compact_bench/design.json --eco $(compact_metal_design))

	@$(break_input) --input $(DESIGN) --out $(NEGATIVE_OUT)/compact_model/design.json \
	  drop-line --pattern '^ *"model":'
	$(call expect_failure,compact_model,FAIL  model differs,\
	  python3 scripts/grade_design.py --grade $(NEGATIVE_OUT)/compact_model/design.json --eco $(compact_metal_design))
	@echo "compact-design-negative: every difference failed the check"
