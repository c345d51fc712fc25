# Andradite-TMU: RTL checks, bench, protocol models, physical flow and sign-off

SHELL := /bin/bash
.DEFAULT_GOAL := help

LEVELS := tmu_engine andradite_tmu
SIGNOFF_OUT := build/signoff

# design files, as the design JSON lists them
design_files = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)
CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
  $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v \
  tests/cases/delay_cell_model.sv

.PHONY: help
help:
	@echo "make lint       Verilator lint of both levels"
	@echo "make units      unit benches of the memories, BIST, TAP and clocking"
	@echo "make bench      the top-level testbench on the RTL"
	@echo "make model      the protocol models (rumur, outside CI)"
	@echo "make ci         what CI runs"
	@echo "make signoff    every level from a clean checkout to GDS, then sign-off and the own checks"

# RTL
.PHONY: lint units bench
lint:
	@for level in $(LEVELS); do \
	  echo "lint $$level"; \
	  verilator --lint-only -Wall -Wno-DECLFILENAME --top-module $$level \
	    $$(python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$$level.json) \
	    macros/fakeram_32x46.sv macros/fakeram7_2048x39.sv macros/fakeregfile_128x64.sv $(CELL_MODELS) || exit 1; \
	done

units:
	bash tests/units/run.sh

bench:
	bash tb/run.sh

# protocol models
-include protocol/model.mk

# own sign-off checks
include checks/checks.mk

# physical flow
include flow/flow.mk

# CI: the locked limits, the design file, the bench on the RTL, the engine
# through global placement and every level's constraints
.PHONY: ci ci-signoff
ci: ci-signoff ci-flow

ci-signoff:
	signoff run signoff/andradite_tmu.toml -j 8 --only lock,design,bench,mutants --out $(SIGNOFF_OUT)/ci-andradite_tmu
