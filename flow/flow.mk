# Physical flow targets, included by the project Makefile

FLOW_OUT := $(CURDIR)/build/flow
FLOW_PYTHON ?= python3

# Thread counts are pinned so that runs repeat.
FLOW_CORES_tmu_engine := 8
FLOW_CORES_andradite_tmu := 6
# The top's detailed routing takes most of its run, so it gets more threads.
FLOW_ROUTE_CORES_andradite_tmu := 12

# The top is placed by wirelength alone (see its configuration), so its
# placement stage ends with a timing repair.
FLOW_PLACE_REPAIR_andradite_tmu := 1

# DFFHQx4 has no scan twin, and the platform's own list is replaced on make's
# command line, so the whole list is given here.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_*

flow_orfs_args = DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(FLOW_OUT)/$(1) \
  NUM_CORES=$(FLOW_CORES_$(1)) DONT_USE_CELLS='$(FLOW_DONT_USE)'
# ORFS stages depend on each other by order alone, so they never run in parallel.
flow_orfs = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile $(call flow_orfs_args,$(1))
flow_results = $(FLOW_OUT)/$(1)/results/asap7/$(1)/base
flow_stamp = $(FLOW_OUT)/$(1)/stamps/$(2)

.PHONY: flow-always

# Repairs after global routing, in sessions of one corner and one mode each
# (flow/andradite_tmu/hold.tcl): slew once more at the slow corner on the
# flow's constraints, then hold on each sign-off mode's constraints, which the
# flow's two-corner session with flow.sdc leaves out. A run is corner:mode;
# hold is repaired at the slow corner too, because the scan ports' hold into
# the last stagger group is tightest there. Capture is left out. Its clocks
# are levelled in the tree (levelling.tcl), and what remains at FF sits on
# paths that are also functional: before that levelling, repairing the
# capture misses (932 buffers between the top and the engines) took the
# functional setup at SS from -22 ps to -232 ps on the third route's global
# route.
FLOW_HOLD_RUNS_andradite_tmu := slow:flow fast:func fast:mbist fast:shift \
  slow:func slow:mbist slow:shift
FLOW_HOLD_INPUTS_andradite_tmu := flow/andradite_tmu/hold.tcl flow/andradite_tmu/setup.tcl flow/common/load.tcl \
  checks/corner.tcl flow/andradite_tmu/flow.sdc $(foreach mode,func mbist shift,constraints/andradite_tmu/$(mode).sdc)

flow_hold = FLOW_ODB=$(call flow_results,$(1))/5_1_grt.odb FLOW_CORNER=$(word 1,$(subst :, ,$(2))) \
  FLOW_MODE=$(word 2,$(subst :, ,$(2))) openroad -no_init -exit -threads $(FLOW_CORES_$(1)) flow/$(1)/hold.tcl \
  > $(FLOW_OUT)/$(1)/hold_$(subst :,_,$(2)).log 2>&1 || { tail -20 $(FLOW_OUT)/$(1)/hold_$(subst :,_,$(2)).log; exit 1; };

$(call flow_stamp,andradite_tmu,hold): flow-always
	@mkdir -p $(dir $@)
	@sha256sum $(FLOW_HOLD_INPUTS_andradite_tmu) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "hold: inputs changed"; fi

# Stages of one level. A stage runs again when the content of its settings
# and input files changes (the stamps), or when the stage before it ran.
define flow_level
$(call flow_stamp,$(1),%): flow-always
	@$(FLOW_PYTHON) flow/common/stage_stamp.py $$* $$@ $(call flow_orfs_args,$(1))

$(call flow_results,$(1))/1_2_yosys.v: $(call flow_stamp,$(1),synth)
	$(call flow_orfs,$(1)) do-yosys-canonicalize do-yosys

$(call flow_results,$(1))/1_synth.odb: $(call flow_results,$(1))/1_2_yosys.v
	$(call flow_orfs,$(1)) do-1_synth

$(call flow_results,$(1))/2_floorplan.odb: $(call flow_results,$(1))/1_synth.odb $(call flow_stamp,$(1),floorplan)
	$(call flow_orfs,$(1)) do-floorplan

$(call flow_results,$(1))/3_place.odb: $(call flow_results,$(1))/2_floorplan.odb $(call flow_stamp,$(1),place)
	$(call flow_orfs,$(1)) do-place
	$(if $(FLOW_PLACE_REPAIR_$(1)),$(call flow_orfs,$(1)) do-3_6_place_repair_timing && \
	  cp $(call flow_results,$(1))/3_6_place_repair_timing.odb $$@)

$(call flow_results,$(1))/4_cts.odb: $(call flow_results,$(1))/3_place.odb $(call flow_stamp,$(1),cts)
	$(call flow_orfs,$(1)) do-cts

$(call flow_results,$(1))/5_1_grt.odb: $(call flow_results,$(1))/4_cts.odb $(call flow_stamp,$(1),route) \
    $(if $(FLOW_HOLD_RUNS_$(1)),$(call flow_stamp,$(1),hold))
	$(call flow_orfs,$(1)) do-5_1_grt
	$(foreach run,$(FLOW_HOLD_RUNS_$(1)),$(call flow_hold,$(1),$(run)))

$(call flow_results,$(1))/5_route.odb: $(call flow_results,$(1))/5_1_grt.odb
	$(call flow_orfs,$(1)) $(if $(FLOW_ROUTE_CORES_$(1)),NUM_CORES=$(FLOW_ROUTE_CORES_$(1))) \
	  do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(call flow_results,$(1))/6_final.odb: $(call flow_results,$(1))/5_route.odb $(call flow_stamp,$(1),final)
	$(call flow_orfs,$(1)) do-finish

$(call flow_results,$(1))/6_final.gds: $(call flow_results,$(1))/6_final.odb
	$(call flow_orfs,$(1)) do-gds

.PHONY: flow-$(1)-netlist flow-$(1)-synth flow-$(1)-floorplan flow-$(1)-place flow-$(1)-cts flow-$(1)-clean
.PHONY: flow-$(1)-grt flow-$(1)-route flow-$(1)-final
flow-$(1)-netlist: $(call flow_results,$(1))/1_2_yosys.v
flow-$(1)-synth: $(call flow_results,$(1))/1_synth.odb
flow-$(1)-floorplan: $(call flow_results,$(1))/2_floorplan.odb
flow-$(1)-place: $(call flow_results,$(1))/3_place.odb
flow-$(1)-cts: $(call flow_results,$(1))/4_cts.odb
flow-$(1)-grt: $(call flow_results,$(1))/5_1_grt.odb
flow-$(1)-route: $(call flow_results,$(1))/5_route.odb
flow-$(1)-final: $(call flow_results,$(1))/6_final.gds
flow-$(1)-clean:
	rm -rf $(FLOW_OUT)/$(1)
endef

$(eval $(call flow_level,tmu_engine))
$(eval $(call flow_level,andradite_tmu))

# ECO on the routed engine: cells on the paths that still miss setup change
# Vt (flow/tmu_engine/eco.tcl), and the GDS is written again. Its results are
# the flow variant "eco", which the engine's sign-off and the top read.
FLOW_ENGINE_ECO := $(FLOW_OUT)/tmu_engine/results/asap7/tmu_engine/eco
FLOW_ECO_INPUTS := flow/tmu_engine/eco.tcl flow/tmu_engine/setup.tcl flow/common/load.tcl \
  constraints/tmu_engine/func.sdc

$(call flow_stamp,tmu_engine,eco): flow-always
	@mkdir -p $(dir $@)
	@sha256sum $(FLOW_ECO_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco: inputs changed"; fi

$(FLOW_ENGINE_ECO)/6_final.gds: $(call flow_results,tmu_engine)/6_final.gds $(call flow_stamp,tmu_engine,eco)
	mkdir -p $(FLOW_ENGINE_ECO)
	FLOW_LEVEL=tmu_engine FLOW_ODB=$(call flow_results,tmu_engine)/6_final.odb FLOW_ECO_RESULTS=$(FLOW_ENGINE_ECO) \
	  openroad -no_init -exit -threads 4 flow/tmu_engine/eco.tcl > $(FLOW_OUT)/tmu_engine/eco.log 2>&1 \
	  || { tail -20 $(FLOW_OUT)/tmu_engine/eco.log; exit 1; }
	cp $(call flow_results,tmu_engine)/6_final.spef $(call flow_results,tmu_engine)/6_final.sdc $(FLOW_ENGINE_ECO)/
	mkdir -p $(FLOW_OUT)/tmu_engine/logs/asap7/tmu_engine/eco $(FLOW_OUT)/tmu_engine/reports/asap7/tmu_engine/eco
	$(call flow_orfs,tmu_engine) FLOW_VARIANT=eco do-gds

.PHONY: flow-tmu_engine-eco
flow-tmu_engine-eco: $(FLOW_ENGINE_ECO)/6_final.gds

# ECO on the routed top (flow/andradite_tmu/eco.tcl), one corner and mode a
# session, Vt swaps only, so the routing stands: the engines' clock pins
# levelled and setup and slew mended at the slow corner, hold cells that drive
# a pin over the slew limit made faster where hold allows, then three rounds
# of hold swaps found at the fast corner in every mode and kept where setup
# and slew at the slow corner allow. The fast sessions before and after fail the stage
# if hold came out worse in func, mbist or shift. Then buffers on the engines'
# capture clocks and on engine nets over the slew limit, and delay cells on
# capture hold from the ports where setup at SS leaves room, go in, with a
# buffer on the engines' reset and delay cells at the top's registers where
# flat timing (eco_flat.tcl) wants them, and the router, in sessions of its
# own that start again after DRT-1231 or a short, mends the nets that they touch; slow sessions on a new extraction
# make inserted cells faster where setup or the engines' capture hold at SS
# misses, and mend what is left of setup and slew as the setup session does. Hold is then
# read again on that extraction in every mode at FF, and in shift and capture at SS, because
# the router's changes and the faster flavours move the paths that the delay cells were
# placed for. Two rounds of footprint swaps mend what falls short, and a third reading is
# the stage's record. Last, the engines
# take their edge abstract (flow/common/abstract.tcl). Its results are the flow
# variant "eco", which the top's sign-off reads.
FLOW_TOP_ECO := $(FLOW_OUT)/andradite_tmu/results/asap7/andradite_tmu/eco
# The router's iterations after the inserted cells. The markers left at the
# engines' west edges keep it busy to the last one.
FLOW_ECO_ROUTE_ITERATIONS := 8
FLOW_TOP_ECO_INPUTS := flow/andradite_tmu/eco.tcl flow/andradite_tmu/eco_flat.tcl flow/andradite_tmu/setup.tcl flow/common/load.tcl \
  flow/andradite_tmu/final_abstract.tcl \
  checks/corner.tcl $(foreach mode,func mbist shift capture,constraints/andradite_tmu/$(mode).sdc)
flow_top_eco = FLOW_LEVEL=andradite_tmu FLOW_ODB=$(1) FLOW_SPEF=$(or $(5),$(call flow_results,andradite_tmu)/6_final.spef) \
  FLOW_CORNER=$(2) FLOW_MODE=$(3) FLOW_ECO_STEP=$(4) FLOW_ECO_RESULTS=$(FLOW_TOP_ECO) \
  openroad -no_init -exit -threads $(FLOW_CORES_andradite_tmu) flow/andradite_tmu/eco.tcl \
  > $(FLOW_OUT)/andradite_tmu/eco_$(4)_$(2)_$(3).log 2>&1 || { tail -20 $(FLOW_OUT)/andradite_tmu/eco_$(4)_$(2)_$(3).log; exit 1; }

# The flat sessions read the top's netlist as insert_find wrote it and the
# routed engine once for each instance, each with its level's extraction;
# they run four side by side, each into a file of its own. After the insert
# step's routing they read its netlist and extraction ($(3), $(4)) into
# files tagged $(5).
flow_top_flat = FLOW_CORNER=$(2) FLOW_MODE=$(1) FLOW_FLAT_TOP=$(or $(3),$(FLOW_TOP_ECO)/flat_top.v) \
  FLOW_FLAT_ENGINE=$(FLOW_ENGINE_ECO)/6_final.v FLOW_FLAT_ENGINE_SPEF=$(FLOW_ENGINE_ECO)/6_final.spef \
  FLOW_FLAT_TOP_SPEF=$(or $(4),$(call flow_results,andradite_tmu)/6_final.spef) FLOW_FLAT_FILE=$(FLOW_TOP_ECO)/flat$(5)_$(2)_$(1).txt \
  $(6) sta -no_init -no_splash -exit flow/andradite_tmu/eco_flat.tcl > $(FLOW_OUT)/andradite_tmu/eco_flat$(5)_$(2)_$(1).log 2>&1 \
  || { tail -20 $(FLOW_OUT)/andradite_tmu/eco_flat$(5)_$(2)_$(1).log; exit 1; }
FLOW_FLAT_RUNS := func-slow mbist-slow shift-slow capture-slow func-fast mbist-fast shift-fast capture-fast

$(call flow_stamp,andradite_tmu,eco): flow-always
	@mkdir -p $(dir $@)
	@sha256sum $(FLOW_TOP_ECO_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco: inputs changed"; fi

$(FLOW_TOP_ECO)/6_final.gds: $(call flow_results,andradite_tmu)/6_final.gds $(call flow_stamp,andradite_tmu,eco)
	rm -rf $(FLOW_TOP_ECO)
	mkdir -p $(FLOW_TOP_ECO)
	for mode in func mbist shift; do \
	  FLOW_HOLD_FILE=$(FLOW_TOP_ECO)/hold_$$mode.txt \
	    $(call flow_top_eco,$(call flow_results,andradite_tmu)/6_final.odb,fast,$$mode,hold_before); \
	done
	FLOW_SLEW_FILE=$(FLOW_TOP_ECO)/slew_hold_cells.txt \
	  $(call flow_top_eco,$(call flow_results,andradite_tmu)/6_final.odb,slow,func,setup)
	$(call flow_top_eco,$(FLOW_TOP_ECO)/6_final.odb,slow,mbist,setup)
	FLOW_SLEW_FILE=$(FLOW_TOP_ECO)/slew_hold_cells.txt \
	  $(call flow_top_eco,$(FLOW_TOP_ECO)/6_final.odb,fast,func,slew_hold)
	for round in 1 2 3; do \
	  rm -f $(FLOW_TOP_ECO)/hold_swaps.txt; \
	  for mode in func mbist shift capture; do \
	    FLOW_HOLD_FILE=$(FLOW_TOP_ECO)/hold_swaps.txt \
	      $(call flow_top_eco,$(FLOW_TOP_ECO)/6_final.odb,fast,$$mode,hold_find); \
	    cp $(FLOW_OUT)/andradite_tmu/eco_hold_find_fast_$$mode.log $(FLOW_OUT)/andradite_tmu/eco_hold_find_fast_$${mode}_$$round.log; \
	  done; \
	  FLOW_HOLD_FILE=$(FLOW_TOP_ECO)/hold_swaps.txt \
	    $(call flow_top_eco,$(FLOW_TOP_ECO)/6_final.odb,slow,func,hold_apply); \
	  cp $(FLOW_OUT)/andradite_tmu/eco_hold_apply_slow_func.log $(FLOW_OUT)/andradite_tmu/eco_hold_apply_slow_func_$$round.log; \
	done
	for mode in func mbist shift; do \
	  FLOW_HOLD_FILE=$(FLOW_TOP_ECO)/hold_$$mode.txt \
	    $(call flow_top_eco,$(FLOW_TOP_ECO)/6_final.odb,fast,$$mode,hold_after); \
	done
	rm -f $(FLOW_TOP_ECO)/insert.txt
	for mode in func mbist; do \
	  FLOW_INSERT_FILE=$(FLOW_TOP_ECO)/insert.txt \
	    $(call flow_top_eco,$(FLOW_TOP_ECO)/6_final.odb,slow,$$mode,insert_find); \
	done
	for wave in "$(wordlist 1,4,$(FLOW_FLAT_RUNS))" "$(wordlist 5,8,$(FLOW_FLAT_RUNS))"; do \
	  pids=""; for run in $$wave; do \
	    ( $(call flow_top_flat,$${run%-*},$${run#*-}) ) & pids="$$pids $$!"; \
	  done; for pid in $$pids; do wait $$pid || exit 1; done; \
	done
	cat $(foreach run,$(FLOW_FLAT_RUNS),$(FLOW_TOP_ECO)/flat_$(lastword $(subst -, ,$(run)))_$(firstword $(subst -, ,$(run))).txt) > $(FLOW_TOP_ECO)/flat.txt
	grep -h "^eco_flat: .* setup through" $(FLOW_OUT)/andradite_tmu/eco_flat_*.log
	FLOW_INSERT_FILE=$(FLOW_TOP_ECO)/insert.txt FLOW_INSERT_CELLS=$(FLOW_TOP_ECO)/insert_cells.txt \
	  FLOW_FLAT_FILE=$(FLOW_TOP_ECO)/flat.txt \
	  $(call flow_top_eco,$(FLOW_TOP_ECO)/6_final.odb,fast,capture,insert)
	cp $(FLOW_TOP_ECO)/6_final.odb $(FLOW_TOP_ECO)/insert_placed.odb
	rm -f $(FLOW_TOP_ECO)/route_retry.txt $(FLOW_TOP_ECO)/route_shorts.txt
	odb=$(FLOW_TOP_ECO)/insert_placed.odb; nets=$(FLOW_TOP_ECO)/route_retry.txt; \
	for attempt in 1 2 3 4; do \
	  status=0; \
	  FLOW_LEVEL=andradite_tmu FLOW_ODB=$$odb \
	    FLOW_SPEF=$(call flow_results,andradite_tmu)/6_final.spef FLOW_CORNER=fast FLOW_MODE=capture \
	    FLOW_ECO_STEP=insert_route FLOW_ECO_RESULTS=$(FLOW_TOP_ECO) FLOW_ROUTE_RETRY_FILE=$$nets \
	    FLOW_ROUTE_SHORT_FILE=$(FLOW_TOP_ECO)/route_shorts.txt FLOW_ROUTE_LAST=$$([ $$attempt -eq 4 ] && echo 1 || echo 0) \
	    FLOW_ECO_ROUTE_ITERATIONS=$(FLOW_ECO_ROUTE_ITERATIONS) \
	    openroad -no_init -exit -threads $(FLOW_CORES_andradite_tmu) flow/andradite_tmu/eco.tcl \
	    > $(FLOW_OUT)/andradite_tmu/eco_insert_route_$$attempt.log 2>&1 || status=$$?; \
	  [ $$status -eq 0 ] && break; \
	  if [ $$status -eq 4 ]; then \
	    cp $(FLOW_TOP_ECO)/6_final.odb $(FLOW_TOP_ECO)/insert_routed_$$attempt.odb; \
	    odb=$(FLOW_TOP_ECO)/insert_routed_$$attempt.odb; nets=$(FLOW_TOP_ECO)/route_shorts.txt; continue; \
	  fi; \
	  if [ $$status -ne 3 ] || [ $$attempt -eq 4 ]; then tail -20 $(FLOW_OUT)/andradite_tmu/eco_insert_route_$$attempt.log; exit 1; fi; \
	done
	$(call flow_top_eco,$(FLOW_TOP_ECO)/6_final.odb,typical,func,insert_extract)
	for mode in func mbist capture; do \
	  FLOW_INSERT_CELLS=$(FLOW_TOP_ECO)/insert_cells.txt \
	    $(call flow_top_eco,$(FLOW_TOP_ECO)/6_final.odb,slow,$$mode,insert_trim,$(FLOW_TOP_ECO)/6_final.spef); \
	done
	pids=""; for run in func-slow mbist-slow; do \
	  ( $(call flow_top_flat,$${run%-*},$${run#*-},$(FLOW_TOP_ECO)/6_final.v,$(FLOW_TOP_ECO)/6_final.spef,_routed,FLOW_FLAT_SETUP_LIMIT=5) ) & pids="$$pids $$!"; \
	done; for pid in $$pids; do wait $$pid || exit 1; done
	cat $(FLOW_TOP_ECO)/flat_routed_slow_func.txt $(FLOW_TOP_ECO)/flat_routed_slow_mbist.txt > $(FLOW_TOP_ECO)/flat_routed.txt
	FLOW_FLAT_FILE=$(FLOW_TOP_ECO)/flat_routed.txt \
	  $(call flow_top_eco,$(FLOW_TOP_ECO)/6_final.odb,slow,func,flat_trim,$(FLOW_TOP_ECO)/6_final.spef)
	for round in 1 2 3; do \
	  rm -f $(FLOW_TOP_ECO)/hold_swaps.txt; \
	  for run in fast:func fast:mbist fast:shift fast:capture slow:shift slow:capture; do \
	    FLOW_HOLD_FILE=$(FLOW_TOP_ECO)/hold_swaps.txt \
	      $(call flow_top_eco,$(FLOW_TOP_ECO)/6_final.odb,$${run%:*},$${run#*:},hold_find,$(FLOW_TOP_ECO)/6_final.spef); \
	    cp $(FLOW_OUT)/andradite_tmu/eco_hold_find_$${run%:*}_$${run#*:}.log \
	      $(FLOW_OUT)/andradite_tmu/eco_closing_hold_find_$${run%:*}_$${run#*:}_$$round.log; \
	  done; \
	  [ $$round -eq 3 ] && break; \
	  FLOW_HOLD_FILE=$(FLOW_TOP_ECO)/hold_swaps.txt \
	    $(call flow_top_eco,$(FLOW_TOP_ECO)/6_final.odb,slow,func,hold_apply,$(FLOW_TOP_ECO)/6_final.spef); \
	  cp $(FLOW_OUT)/andradite_tmu/eco_hold_apply_slow_func.log $(FLOW_OUT)/andradite_tmu/eco_closing_hold_apply_$$round.log; \
	done
	grep -h "^eco: hold in" $(FLOW_OUT)/andradite_tmu/eco_closing_hold_find_*_3.log
	$(call flow_top_eco,$(FLOW_TOP_ECO)/6_final.odb,typical,func,names,$(FLOW_TOP_ECO)/6_final.spef)
	FLOW_ODB=$(FLOW_TOP_ECO)/6_final.odb FLOW_EDGE_LEF=$(FLOW_ENGINE_VIEWS)/tmu_engine_edge.lef \
	  openroad -no_init -exit flow/andradite_tmu/final_abstract.tcl > $(FLOW_OUT)/andradite_tmu/eco_final_abstract.log 2>&1 \
	  || { tail -20 $(FLOW_OUT)/andradite_tmu/eco_final_abstract.log; exit 1; }
	cp $(call flow_results,andradite_tmu)/6_final.sdc $(FLOW_TOP_ECO)/
	mkdir -p $(FLOW_OUT)/andradite_tmu/logs/asap7/andradite_tmu/eco $(FLOW_OUT)/andradite_tmu/reports/asap7/andradite_tmu/eco
	$(call flow_orfs,andradite_tmu) FLOW_VARIANT=eco do-gds

.PHONY: flow-andradite_tmu-eco
flow-andradite_tmu-eco: $(FLOW_TOP_ECO)/6_final.gds

# Engine abstract for the top, one corner per session, from the routed engine
# after its ECO. An earlier stage serves for trials from the clock tree on:
# before it, the model carries the unbuffered clock net as 1.4 ns of insertion
# delay. CI only synthesizes the top, against the placed engine.
FLOW_ENGINE_ODB ?= $(FLOW_ENGINE_ECO)/6_final.odb
FLOW_ENGINE_VIEWS := $(FLOW_OUT)/tmu_engine/abstract

$(FLOW_ENGINE_ECO)/6_final.odb: $(FLOW_ENGINE_ECO)/6_final.gds

FLOW_ABSTRACT_INPUTS := flow/common/abstract.tcl flow/common/edge_abstract.tcl flow/common/load.tcl \
  flow/tmu_engine/setup.tcl flow/tmu_engine/flow.sdc

$(call flow_stamp,tmu_engine,abstract): flow-always
	@mkdir -p $(dir $@)
	@sha256sum $(FLOW_ABSTRACT_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "abstract: inputs changed"; fi

$(FLOW_ENGINE_VIEWS)/tmu_engine_fast.lib: $(FLOW_ENGINE_ODB) $(call flow_stamp,tmu_engine,abstract)
	rm -f $@
	for corner in slow typical fast; do \
	  FLOW_LEVEL=tmu_engine FLOW_ODB=$< FLOW_CORNER=$$corner FLOW_ABSTRACT=$(FLOW_ENGINE_VIEWS) \
	    openroad -no_init -exit -threads 4 flow/common/abstract.tcl > $(FLOW_ENGINE_VIEWS)_$$corner.log 2>&1 \
	    || { tail -20 $(FLOW_ENGINE_VIEWS)_$$corner.log; exit 1; }; \
	done

$(call flow_results,andradite_tmu)/1_2_yosys.v: $(FLOW_ENGINE_VIEWS)/tmu_engine_fast.lib

.PHONY: flow-tmu_engine-abstract
flow-tmu_engine-abstract: $(FLOW_ENGINE_VIEWS)/tmu_engine_fast.lib

# Checks and reports on a placed level; a check prints its log when it fails.
flow_log = $(FLOW_OUT)/$(2)/$(basename $(notdir $(1)))$(if $(4),_$(4)).log
flow_check = FLOW_LEVEL=$(2) FLOW_ODB=$(3) FLOW_MODE=$(4) openroad -no_init -exit -threads 4 $(1) \
  > $(flow_log) 2>&1 || { tail -40 $(flow_log); exit 1; }

FLOW_CHAIN_STAGE ?= 6_final

define flow_checks
.PHONY: flow-$(1)-check flow-$(1)-report flow-$(1)-chains
flow-$(1)-check: $(call flow_results,$(1))/3_place.odb
	$(call flow_check,scripts/check_floorplan.tcl,$(1),$$<)
	$(call flow_check,scripts/check_flow.tcl,$(1),$$<,flow)
	$(call flow_check,scripts/check_flow.tcl,$(1),$$<,func)
	$(call flow_check,scripts/check_flow.tcl,$(1),$$<,shift)
	$(call flow_check,scripts/check_flow.tcl,$(1),$$<,capture)
	$(call flow_check,scripts/check_flow.tcl,$(1),$$<,mbist)
	$(call flow_check,scripts/check_shift_crossings.tcl,$(1),$$<)

# Slack, worst paths, cell counts and a picture
flow-$(1)-report: $(call flow_results,$(1))/3_place.odb
	$(call flow_check,scripts/flow_report.tcl,$(1),$$<)
	FLOW_ODB=$$< FLOW_BOXES=$(FLOW_OUT)/$(1)/place.boxes openroad -no_init -exit scripts/layout_picture.tcl > /dev/null
	klayout -zz -r scripts/layout_picture.py -rd boxes=$(FLOW_OUT)/$(1)/place.boxes -rd out=$(FLOW_OUT)/$(1)_place.png

# Scan chain description, traced in the routed database
flow-$(1)-chains: $(call flow_results,$(1))/$(FLOW_CHAIN_STAGE).odb
	mkdir -p $(FLOW_OUT)/chains
	FLOW_LEVEL=$(1) FLOW_ODB=$$< FLOW_CHAINS=$(FLOW_OUT)/chains/$(1).json FLOW_BLOCK_CHAINS=$(FLOW_OUT)/chains \
	  openroad -no_init -exit scripts/write_scan_chains.tcl > $(FLOW_OUT)/$(1)/write_scan_chains.log 2>&1 \
	  || { tail -20 $(FLOW_OUT)/$(1)/write_scan_chains.log; exit 1; }
endef

$(eval $(call flow_checks,tmu_engine))
$(eval $(call flow_checks,andradite_tmu))

# The top's description takes in the engines' chains.
flow-andradite_tmu-chains: flow-tmu_engine-chains

# CI: the engine through placement with its checks, and every level's
# constraints held to its limits
.PHONY: ci-flow
ci-flow: flow-tmu_engine-check
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) FLOW_ENGINE_ODB=$(call flow_results,tmu_engine)/3_place.odb flow-andradite_tmu-netlist
	signoff run signoff/tmu_engine.toml --early $(call flow_results,tmu_engine)/3_place.odb
	signoff run signoff/andradite_tmu.toml --early $(call flow_results,andradite_tmu)/1_2_yosys.v
