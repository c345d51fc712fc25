# andradite_tmu: ORFS configuration, by stage
export FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FLOW_LEVEL_DIR := $(FLOW_ROOT)/flow/andradite_tmu
ENGINE_VIEWS := $(FLOW_ROOT)/build/flow/tmu_engine/abstract

export DESIGN_NAME = andradite_tmu
export DESIGN_NICKNAME = andradite_tmu
export PLATFORM = asap7

# Sources: the RTL of the design file without the SRAM models and the
# engines, which come in as their abstracts.
export VERILOG_FILES = $(filter-out $(FLOW_ROOT)/macros/% $(FLOW_ROOT)/rtl/tmu_engine%,$(addprefix $(FLOW_ROOT)/,$(shell \
  python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(FLOW_ROOT)/designs/andradite_tmu.json)))
export SDC_FILE = $(FLOW_LEVEL_DIR)/flow.sdc
export FLOW_SDC = $(SDC_FILE)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_2048x39.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
  $(ENGINE_VIEWS)/tmu_engine.lef
# Synthesis takes the engine as its slow view, a black box.
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_2048x39.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
  $(PLATFORM_DIR)/lib/NLDM/fakeram_32x46.lib $(ENGINE_VIEWS)/tmu_engine_slow.lib

# Corners
# The engines' views are written one corner per session.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(filter-out %_slow.lib,$(ADDITIONAL_LIBS)) $(ENGINE_VIEWS)/tmu_engine_fast.lib
export ASAP7_USE_VT = LVT RVT SLVT

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE :=
export ABC_CLOCK_PERIOD_IN_PS = 1120

# Floorplan
# The engine column is 4 x 56.70 um with three 10.8 um channels, 259.2 um in
# all. The west strip takes 90 um, the east strip 35 um, the south strip
# 30 um and the north margin 10 um, snapped to 4,878 sites by 1,109 rows.
export DIE_AREA = 0 0 265.572 301.59
export CORE_AREA = 1.08 1.08 264.492 300.51
export MACRO_PLACEMENT_TCL = $(FLOW_LEVEL_DIR)/macros.tcl
export MACRO_PLACE_HALO = 2 2
export POST_FLOORPLAN_TCL = $(FLOW_LEVEL_DIR)/floorplan.tcl
export PDN_TCL = $(FLOW_LEVEL_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
# The timing-driven pass stops inside the resizer (RSZ-2008, wire step
# options empty) on the buffer of s_axi_wvalid, so the top is placed by
# wirelength and its fences, and timing is repaired after the tree.
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 0
# The routability pass inflated the cells of the small stagger fences four
# times over and diverged (GPL-0305). Logic fills only 16% of the free core,
# so the top is placed without it.
export GPL_ROUTABILITY_DRIVEN = 0
# Placed against the engines' final abstract, the wirelength pass diverged in
# the fence of the last stagger group (GPL-0307, overflow rising again with
# the wirelength), and the placer asks for a smaller step.
export MAX_PLACE_STEP_COEF = 1.02
# The pin constraints are set once, right before the pins are placed.
export PRE_IO_PLACEMENT_TCL = $(FLOW_LEVEL_DIR)/pins.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_LEVEL_DIR)/place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_ROOT)/flow/common/supplies.tcl

# Clock tree and repair
export PRE_CTS_TCL = $(FLOW_LEVEL_DIR)/clock.tcl
# The clock nets route without the tree's non-default rule. With it, global
# routing took off one rule at a time to clear a few overflowing gcells, and
# ran through 30 congestion iterations for each.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -apply_ndr none
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_LEVEL_DIR)/post_cts.tcl
# A hold margin of 20 ps asked for a buffer on nearly every one of the top's
# 8,160 chain links (RSZ-0060 after 8,556), so the top keeps 10 ps.
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 10
export SKIP_REPORT_METRICS = 1
# On the second route 397 pins broke the slew limit at SS after extraction,
# most of them drivers of the nets that run up the engine column to all four
# engines, which the flow had read within the limit. Every repair_design of
# the flow keeps 25% in hand.
export SLEW_MARGIN = 25
export CAP_MARGIN = 10

# Global route
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_LEVEL_DIR)/pre_route.tcl
# Repair at global route is on again since the tree is built per region.
# On the first route, with one tree over the whole top, it had put thousands
# of hold buffers on the tree's detours. The session loads both corners, so
# the divided clock gets the slow corner's latency up to its divider at the
# fast corner too. Hold between clk and axi_clk is therefore judged and
# repaired after global routing in sessions of one corner each (hold.tcl).

# Detailed route
# From the 53rd iteration the router takes on stubborn tiles on one thread,
# 25 minutes and more each, and on the rebuild against the engines' final
# abstract it changed nothing there (19 markers from the 53rd to the 60th).
export DETAILED_ROUTE_END_ITERATION = 52

# GDS
# The engines come in as their routed GDS. The SRAMs' views have no layout.
export ADDITIONAL_GDS = $(FLOW_ROOT)/build/flow/tmu_engine/results/asap7/tmu_engine/eco/6_final.gds
export GDS_ALLOW_EMPTY = fake.*

# Final report
export PRE_FINAL_REPORT_TCL = $(FLOW_LEVEL_DIR)/final.tcl
