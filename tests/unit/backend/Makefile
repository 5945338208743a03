# ---------------------------------------------------------------------------
# Makefile  Back-end unit lint and testbench runs
# ---------------------------------------------------------------------------

HERE     := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
BUILD    ?= /var/cache/rsdec-work/backend
RTL      := $(HERE)../../../rtl
KIT      := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SEEDS    ?= 1 2 3
THREADS  ?= 4

CELLS    := $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
            $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
PACKAGES := $(RTL)/rsdec_pkg.sv $(RTL)/rsdec_rev_base_pkg.sv
LINT     := verilator --lint-only -Wall -Wno-SPECIFYIGN --timescale 1ns/1ps $(HERE)lint.vlt
VERILATE := verilator --binary --timing -j $(THREADS) --timescale 1ns/1ps \
            -Wno-SPECIFYIGN -Wno-INITIALDLY $(HERE)lint.vlt

BENCHES  := rsdec_list_port_tb rsdec_output_tb rsdec_regs_tb

.PHONY: all lint run top top-lint clean

all: lint run

# Each unit with only the files it needs
lint:
	$(LINT) $(PACKAGES) $(RTL)/rsdec_sync.sv --top-module rsdec_sync
	$(LINT) $(PACKAGES) $(RTL)/rsdec_reset_sync.sv $(CELLS) --top-module rsdec_reset_sync
	$(LINT) $(PACKAGES) $(RTL)/rsdec_clock_gate.sv $(CELLS) --top-module rsdec_clock_gate
	$(LINT) $(PACKAGES) $(RTL)/rsdec_list_port.sv --top-module rsdec_list_port
	$(LINT) $(PACKAGES) $(RTL)/rsdec_ring_port.sv --top-module rsdec_ring_port
	$(LINT) $(PACKAGES) $(RTL)/rsdec_output.sv --top-module rsdec_output
	$(LINT) $(PACKAGES) $(RTL)/rsdec_sync.sv $(RTL)/rsdec_clock_gate.sv $(CELLS) \
	  $(RTL)/rsdec_core_regs.sv --top-module rsdec_core_regs
	$(LINT) $(PACKAGES) $(RTL)/rsdec_sync.sv $(RTL)/rsdec_apb.sv --top-module rsdec_apb

run:
	for bench in $(BENCHES); do \
	  $(VERILATE) -F $(HERE)$$bench.f --top-module $$bench \
	    --Mdir $(BUILD)/obj_$$bench -o $$bench || exit 1; \
	  for seed in $(SEEDS); do \
	    $(BUILD)/obj_$$bench/$$bench +verilator+seed+$$seed || exit 1; \
	  done; \
	done

# Whole top level with the kit's memory models, once every unit exists
top-lint:
	$(LINT) -DFUNCTIONAL -F $(HERE)rsdec_top_tb.f --top-module rsdec

top:
	$(VERILATE) -F $(HERE)rsdec_top_tb.f --top-module rsdec_top_tb \
	  --Mdir $(BUILD)/obj_rsdec_top_tb -o rsdec_top_tb
	$(BUILD)/obj_rsdec_top_tb/rsdec_top_tb

clean:
	rm -rf $(BUILD)/obj_*
