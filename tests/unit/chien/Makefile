# ---------------------------------------------------------------------------
# Makefile  Chien unit lint and testbench runs
# ---------------------------------------------------------------------------

HERE     := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
BUILD    ?= /var/cache/rsdec-work/chien
RTL      := $(HERE)../../../rtl
COUNT    ?= 1000
SEEDS    ?= 1 2 3
LANES    ?= 8 10 12
THREADS  ?= 4

SOURCES  := $(RTL)/rsdec_pkg.sv $(RTL)/rsdec_gf_inverse.sv \
            $(RTL)/rsdec_chien_lane.sv $(RTL)/rsdec_chien.sv
VERILATE := verilator --binary --timing -j $(THREADS) --timescale 1ns/1ps -Wno-INITIALDLY

.PHONY: all lint inverse cases run clean

all: lint inverse run

lint:
	for lanes in $(LANES); do \
	  verilator --lint-only -Wall -GLANES=$$lanes $(HERE)lint.vlt $(SOURCES) \
	    $(HERE)rsdec_clock_gate.sv --top-module rsdec_chien || exit 1; \
	done

inverse:
	mkdir -p $(BUILD)
	$(VERILATE) -F $(HERE)rsdec_gf_inverse_tb.f --top-module rsdec_gf_inverse_tb \
	  --Mdir $(BUILD)/obj_inverse -o inverse_tb
	$(BUILD)/obj_inverse/inverse_tb

# Case files for both revisions and every seed
cases:
	mkdir -p $(BUILD)
	for seed in $(SEEDS); do \
	  python3 $(HERE)chien_cases.py $(COUNT) $$seed $(BUILD)/base_$$seed.hex || exit 1; \
	  python3 $(HERE)chien_cases.py $(COUNT) $$seed $(BUILD)/final_$$seed.hex --final || exit 1; \
	done

# Every lane count on every case file, with random grants and gaps. With
# every grant at once and no list write pending at the handshake, a decision
# takes at most 13 cycles more than the scan. Sixteen roots in two scan
# cycles, drained two per cycle behind the correction queue, take that.
run: cases
	for lanes in $(LANES); do \
	  $(VERILATE) -GLANES=$$lanes -F $(HERE)rsdec_chien_tb.f --top-module rsdec_chien_tb \
	    --Mdir $(BUILD)/obj_$$lanes -o chien_tb || exit 1; \
	  for seed in $(SEEDS); do \
	    for revision in base final; do \
	      $(BUILD)/obj_$$lanes/chien_tb +cases=$(BUILD)/$${revision}_$$seed.hex \
	        +verilator+seed+$$seed || exit 1; \
	      $(BUILD)/obj_$$lanes/chien_tb +cases=$(BUILD)/$${revision}_$$seed.hex \
	        +ready=100 +stall=0 +gap=0 +decision_limit=$$((240 / lanes + 13)) || exit 1; \
	    done; \
	  done; \
	done

clean:
	rm -rf $(BUILD)/obj_* $(BUILD)/*.hex
