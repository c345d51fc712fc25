# Andradite-TMU: RTL checks, bench, protocol models, physical flow and sign-off

SHELL := /bin/bash
.DEFAULT_GOAL := help

LEVELS := tmu_engine andradite_tmu
SIGNOFF_OUT := build/signoff

# design files, as the design JSON lists them
design_files = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)

.PHONY: help
help:
	@echo "make lint       Verilator lint of both levels"
	@echo "make units      unit benches of the memories, BIST, TAP and clocking"
	@echo "make bench      the top-level testbench on the RTL"
	@echo "make model      the protocol models (rumur, outside CI)"
	@echo "make ci         what CI runs (lint, sign-off subset, flow to placement)"
	@echo "make signoff    every level from a clean checkout to GDS, then sign-off and the own checks"

# RTL
.PHONY: lint units bench

# kit cells that the RTL places by hand
KIT_MODELS := $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_, \
  SEQ_RVT_TT_220101.v AO_RVT_TT_201020.v OA_RVT_TT_201020.v INVBUF_RVT_TT_201020.v SIMPLE_RVT_TT_201020.v)

# The RTL carries no timescale, so lint gives it the bench's 1ns/1ps. The
# waivers are in lint.vlt, except for a few unused ports and bits that the RTL
# waives where they are declared.
lint:
	@for level in $(LEVELS); do \
	  echo "lint $$level"; \
	  verilator --lint-only -Wall --timescale 1ns/1ps lint.vlt --top-module $$level \
	    $$(python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$$level.json) \
	    macros/fakeram_32x46.sv macros/fakeram7_2048x39.sv macros/fakeregfile_128x64.sv $(KIT_MODELS) || exit 1; \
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

# CI: lint, the locked limits, the design file, the bench on the RTL, the
# engine through global placement and every level's constraints. The sign-off
# and flow halves share nothing and run side by side.
.PHONY: ci ci-signoff
ci: lint
	$(MAKE) -j2 ci-signoff ci-flow

ci-signoff:
	signoff run signoff/andradite_tmu.toml -j 8 --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/ci-andradite_tmu

# Sign-off: every level from its sources to GDS, signoff in full at both
# levels, then our own checks. A failing step does not stop the later ones;
# the target fails at the end if any did.
.PHONY: signoff
signoff:
	$(MAKE) flow-tmu_engine-final flow-tmu_engine-eco
	$(MAKE) flow-andradite_tmu-final
	python3 scripts/bump_sources.py
	status=0; \
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml -j 8 --record --out $(SIGNOFF_OUT)/$$level || status=1; \
	done; \
	$(MAKE) scan-description || status=1; \
	$(MAKE) -k own-checks views || status=1; \
	exit $$status

# Hand-off views of each level: GDS, LEF, Liberty per corner, netlist, SPEF
# per corner as signoff extracted it, the constraints of every mode and the
# scan chain description
VIEWS_OUT := build/views
.PHONY: views $(addprefix views-,$(LEVELS))
views: $(addprefix views-,$(LEVELS))
$(addprefix views-,$(LEVELS)): views-%:
	rm -rf $(VIEWS_OUT)/$* && mkdir -p $(VIEWS_OUT)/$*
	for corner in slow typical fast; do \
	  FLOW_LEVEL=$* FLOW_ODB=$(if $(filter tmu_engine,$*),$(FLOW_ENGINE_ECO),$(call flow_results,$*))/6_final.odb FLOW_CORNER=$$corner FLOW_ABSTRACT=$(VIEWS_OUT)/$* \
	    openroad -no_init -exit -threads 4 flow/common/abstract.tcl > $(VIEWS_OUT)/$*_$$corner.log 2>&1 \
	    || { tail -20 $(VIEWS_OUT)/$*_$$corner.log; exit 1; }; \
	done
	cp $(if $(filter tmu_engine,$*),$(FLOW_ENGINE_ECO),$(call flow_results,$*))/6_final.gds $(VIEWS_OUT)/$*/$*.gds
	cp $(SIGNOFF_OUT)/$*/layout/final.v $(VIEWS_OUT)/$*/$*.v
	for corner in SS TT FF; do cp $(SIGNOFF_OUT)/$*/parasitics/$$corner.spef $(VIEWS_OUT)/$*/$*_$$corner.spef; done
	for mode in func shift capture mbist; do cp constraints/$*/$$mode.sdc $(VIEWS_OUT)/$*/$*_$$mode.sdc; done
	cp handoff/$*_scan_chains.json $(VIEWS_OUT)/$*/

# Scan chain description of the routed levels, committed under handoff/
.PHONY: scan-description
scan-description:
	$(MAKE) FLOW_CHAIN_STAGE=6_final flow-andradite_tmu-chains
	mkdir -p handoff
	for level in $(LEVELS); do cp $(FLOW_OUT)/chains/$$level.json handoff/$${level}_scan_chains.json; done
