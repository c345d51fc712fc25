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
# levels, then our own checks. The engine's sign-off runs beside the top's
# flow, which reads none of its outputs; the top's sign-off waits for it,
# since its levels check reads the engine's verdict. After the flows a
# failing step does not stop the later ones; the target fails at the end if
# any did.
.PHONY: signoff
signoff:
	$(MAKE) flow-tmu_engine-final flow-tmu_engine-eco
	mkdir -p $(SIGNOFF_OUT)
	signoff run signoff/tmu_engine.toml -j 6 --record --out $(SIGNOFF_OUT)/tmu_engine \
	  > $(SIGNOFF_OUT)/tmu_engine.log 2>&1 & engine=$$!; \
	$(MAKE) flow-andradite_tmu-final flow-andradite_tmu-eco || { wait $$engine; exit 1; }; \
	wait $$engine; echo $$? > $(SIGNOFF_OUT)/tmu_engine.status
	python3 scripts/bump_sources.py
	status=$$(cat $(SIGNOFF_OUT)/tmu_engine.status); \
	tail -3 $(SIGNOFF_OUT)/tmu_engine.log; \
	signoff run signoff/andradite_tmu.toml -j 8 --record --out $(SIGNOFF_OUT)/andradite_tmu || status=1; \
	$(MAKE) scan-description || status=1; \
	$(MAKE) -k own-checks views || status=1; \
	exit $$status

# Hand-off views of each level: GDS, LEF, Liberty per corner, netlist, SPEF
# per corner as signoff extracted it, a stand-alone SDC per mode and corner,
# and the scan chain description. The Liberty is timed on signoff's SPEF.
# Each SDC is checked against the sourced one on the same layout, and the
# load test then reads the folder as chip integration will. The top's load
# test reads the engine's Liberty from the engine's views.
VIEWS_OUT := build/views
VIEWS_MODES := func shift capture mbist
VIEWS_CORNERS := slow:SS typical:TT fast:FF
VIEWS_CHECKED := slow:SS fast:FF
VIEWS_PYTHON ?= $(PYTHON_EXE)
views_odb = $(if $(filter tmu_engine,$(1)),$(FLOW_ENGINE_ECO),$(FLOW_TOP_ECO))/6_final.odb
views_blocks = $(if $(filter andradite_tmu,$(1)),$(VIEWS_OUT)/tmu_engine,none)

# Each corner pair as corner and tag, then each mode
views_each = for pair in $(1); do corner=$${pair%:*}; tag=$${pair\#*:}; for mode in $(VIEWS_MODES); do $(2); done; done

# One stand-alone SDC session of level $(1), step write or check
views_sdc = FLOW_LEVEL=$(1) FLOW_ODB=$(call views_odb,$(1)) FLOW_MODE=$$mode FLOW_CORNER=$$corner \
  FLOW_SPEF=$(SIGNOFF_OUT)/$(1)/parasitics/$$tag.spef FLOW_VIEWS=$(VIEWS_OUT)/$(1) \
  FLOW_SDC_RECORD=$(VIEWS_OUT)/logs/$(1)/$${mode}_$$tag.slacks FLOW_SDC_STEP=$(2) \
  openroad -no_init -exit -threads 4 flow/common/views_sdc.tcl > $(VIEWS_OUT)/logs/$(1)/sdc_$(2)_$${mode}_$$tag.log 2>&1 \
  || { tail -20 $(VIEWS_OUT)/logs/$(1)/sdc_$(2)_$${mode}_$$tag.log; exit 1; }

views_load = VIEWS_DIR=$(1) VIEWS_WORK=$(2) VIEWS_BLOCKS=$(3) PYTHON_EXE=$(VIEWS_PYTHON) \
  openroad -no_init -exit scripts/views_load.tcl

.PHONY: views views-bad $(addprefix views-,$(LEVELS))
views: $(addprefix views-,$(LEVELS))
views-andradite_tmu: views-tmu_engine
$(addprefix views-,$(LEVELS)): views-%:
	rm -rf $(VIEWS_OUT)/$* $(VIEWS_OUT)/logs/$* && mkdir -p $(VIEWS_OUT)/$* $(VIEWS_OUT)/logs/$*
	for pair in $(VIEWS_CORNERS); do corner=$${pair%:*}; tag=$${pair#*:}; \
	  FLOW_LEVEL=$* FLOW_ODB=$(call views_odb,$*) FLOW_CORNER=$$corner FLOW_ABSTRACT=$(VIEWS_OUT)/$* \
	    FLOW_SPEF=$(SIGNOFF_OUT)/$*/parasitics/$$tag.spef \
	    openroad -no_init -exit -threads 4 flow/common/abstract.tcl > $(VIEWS_OUT)/logs/$*/abstract_$$corner.log 2>&1 \
	    || { tail -20 $(VIEWS_OUT)/logs/$*/abstract_$$corner.log; exit 1; }; \
	done
	cp $(dir $(call views_odb,$*))6_final.gds $(VIEWS_OUT)/$*/$*.gds
	cp $(SIGNOFF_OUT)/$*/layout/final.v $(VIEWS_OUT)/$*/$*.v
	for corner in SS TT FF; do cp $(SIGNOFF_OUT)/$*/parasitics/$$corner.spef $(VIEWS_OUT)/$*/$*_$$corner.spef; done
	cp handoff/$*_scan_chains.json $(VIEWS_OUT)/$*/
	$(call views_each,$(VIEWS_CORNERS),$(call views_sdc,$*,write))
	$(call views_each,$(VIEWS_CHECKED),$(call views_sdc,$*,check); \
	  grep -E '^[a-z]+ +[A-Z]+ +sourced|^(setup|hold) |^port paths' $(VIEWS_OUT)/logs/$*/sdc_check_$${mode}_$$tag.log)
	$(call views_load,$(VIEWS_OUT)/$*,$(VIEWS_OUT)/logs/$*/load,$(call views_blocks,$*))

# The load test on a small hand-written level: it passes as written, and
# fails on a Liberty cut short, on an SDC that names a missing pin and on an
# edge abstract whose pins differ.
VIEWS_CASES := tests/cases/views
VIEWS_CASES_OUT := $(CHECKS_OUT)/views_cases
views_case = dir=$(VIEWS_CASES_OUT)/$(1)/small_block; rm -rf $(VIEWS_CASES_OUT)/$(1) && mkdir -p $$dir \
  && cp $(addprefix $(VIEWS_CASES)/small_block,.v .lef _scan_chains.json) $$dir/ \
  && cp $(VIEWS_CASES)/small_block.lef $$dir/small_block_edge.lef \
  && for pair in $(VIEWS_CORNERS); do corner=$${pair%:*}; tag=$${pair\#*:}; \
    cp $(VIEWS_CASES)/small_block.lib $$dir/small_block_$$corner.lib; \
    cp $(VIEWS_CASES)/small_block.spef $$dir/small_block_$$tag.spef; \
    cp $(VIEWS_CASES)/small_block_func.sdc $$dir/small_block_func_$$tag.sdc; \
  done \
  && $(VIEWS_PYTHON) $(VIEWS_CASES)/small_block_gds.py $$dir/small_block.gds
views_case_load = VIEWS_MODES=func $(call views_load,$(VIEWS_CASES_OUT)/$(1)/small_block,$(VIEWS_CASES_OUT)/$(1)/logs,none)

views-bad:
	@$(call views_case,good)
	@$(call check_run,$(call views_case_load,good),views_good,3)
	@$(call views_case,truncated) && cp $(VIEWS_CASES)/small_block_truncated.lib $(VIEWS_CASES_OUT)/truncated/small_block/small_block_slow.lib
	@$(call check_expect_fail,$(call views_case_load,truncated),views_truncated,syntax error)
	@$(call views_case,unknown_pin) && cp $(VIEWS_CASES)/small_block_func_unknown_pin.sdc $(VIEWS_CASES_OUT)/unknown_pin/small_block/small_block_func_SS.sdc
	@$(call check_expect_fail,$(call views_case_load,unknown_pin),views_unknown_pin,u_sync.stage_reg/D. not found)
	@$(call views_case,edge_pins) && sed -e 's/^  PIN scan_en$$/  PIN scan_enable/' -e 's/^  END scan_en$$/  END scan_enable/' \
	  $(VIEWS_CASES)/small_block.lef > $(VIEWS_CASES_OUT)/edge_pins/small_block/small_block_edge.lef
	@$(call check_expect_fail,$(call views_case_load,edge_pins),views_edge_pins,have different pins)

# Scan chain description of the routed levels, committed under handoff/
.PHONY: scan-description
scan-description:
	$(MAKE) FLOW_CHAIN_STAGE=6_final flow-andradite_tmu-chains
	mkdir -p handoff
	for level in $(LEVELS); do cp $(FLOW_OUT)/chains/$$level.json handoff/$${level}_scan_chains.json; done
