# ---------------------------------------------------------------------------
# tools.mk  Tool commands and options of the flow
# ---------------------------------------------------------------------------

# Layout results repeat exactly only at one thread count, so it is fixed at the
# count of the recorded runs.
THREADS := 4
KIT     := $(PDK_ROOT)/ihp-sg13g2/libs.ref

SLOW_LIBS := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
             $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)

# ---------------------------------------------------------------------------
# Synthesis: gatesyn
# ---------------------------------------------------------------------------
SYNTH_SCRIPT := tools/synth.tcl
SYNTHESIZE   = gatesyn $(SYNTH_SCRIPT)

# ---------------------------------------------------------------------------
# Place and route: laypnr, on OpenROAD's commands
# ---------------------------------------------------------------------------
# A stage runs through tools/stage.tcl and fails on any message that drops
# or guesses something, a constraint that matches nothing among them, and on
# the checks named for it. Allowed: STA-1556, commands that time the first of
# the two corners, and DRT-9890 for four rules of the technology LEF that the
# router does not hold: metal density, which is a matter of fill, current
# density, which no stage checks, and a preferred via enclosure, which is no
# rule.
LAYOUT_ALLOW := STA-1556,DRT-9890:PREFERENCLOSURE,DRT-9890:MINIMUMDENSITY,DRT-9890:MAXIMUMDENSITY,DRT-9890:DCCURRENTDENSITY

checks_floorplan := power_grid
checks_place     := placement power_grid clocked timed
checks_cts       := placement power_grid timed clocked
checks_route     := placement power_grid timed clocked routed route_violations antennas
checks_global_route := placement power_grid timed clocked
checks_eco       := placement power_grid timed clocked routed route_violations antennas setup hold limits

# Options and steps of laypnr's own that the stage scripts take from the
# environment. The tree builder spends skew on timing unless a limit bounds
# it. Timing is repaired once more on the routed design.
CTS_ARGS              := -max_skew 0.20
POST_DETAIL_ROUTE_TCL := tools/post_route.tcl

# $(1) stage script, $(2) stage name
LAYOUT = STAGE=$(1) STAGE_CHECKS="$(checks_$(1))" CTS_ARGS="$(CTS_ARGS)" \
  POST_DETAIL_ROUTE_TCL=$(POST_DETAIL_ROUTE_TCL) PORT_REPAIR_TCL=tools/port_repair.tcl \
  laypnr -threads $(THREADS) -no_splash -exit \
  --run-record $(OUT)/logs/$(2).record --no-guess --allow $(LAYOUT_ALLOW) tools/stage.tcl

# ---------------------------------------------------------------------------
# Equivalence: eqcheck against a reference written by gatesyn
# ---------------------------------------------------------------------------
# eqcheck refuses links and inputs in its working folder, so it runs in the
# real build folder with its inputs one level below. The reference holds x
# where the RTL reads past the end of an array, and such an x may take any
# value in the netlist.
EQUIV_WALL_S ?= 3000

define EQUIV_JOB
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: 'rsdec'
verilog_design2_top: 'rsdec'
liberty_files: [$(foreach lib,$(SLOW_LIBS),'$(lib)',)]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: ['clk', 'pt_clk', 'pclk']
control_rule: off
constants: {scan_en: 0}
reset: {rst_n: 0, pt_rst_n: 0, presetn: 0}
reset_cycles: 4
hints: ['in/stages']
threads: $(THREADS)
budget_wall_s: $(EQUIV_WALL_S)
report_json: 'report.json'
log_file: 'eqcheck.log'
endef
export EQUIV_JOB

# $(1) netlist, $(2) synthesis stages, $(3) folder
define equivalence
	rm -rf $(3) && mkdir -p $(3)/in
	gatesyn ref --top rsdec $(foreach lib,$(SLOW_LIBS),--lib $(lib)) \
	  --remove-port scan_out --findings $(3)/in/findings.txt \
	  -o $(3)/in/reference.v $(RTL_FILES) > $(3)/reference.log 2>&1
	python3 tools/remove_port.py scan_out $(1) > $(3)/in/netlist.v
	cp -r $(2) $(3)/in/stages
	echo "$$EQUIV_JOB" | sed 's/, *]/]/' > $(3)/job.yaml
	cd $$(realpath $(3)) && eqcheck --config job.yaml > run.log 2>&1; \
	  status=$$?; tail -5 run.log; exit $$status
endef
