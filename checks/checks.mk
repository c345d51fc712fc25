# Own sign-off checks, for what signoff run does not measure

CHECKS_OUT := build/checks
CHECKS_PYTHON ?= python3
CHECK_CASES := tests/cases/checks

# Final views of each level. Any of them can be pointed at an earlier stage.
CHECK_ENGINE_RESULTS ?= build/flow/tmu_engine/results/asap7/tmu_engine/eco
CHECK_TOP_RESULTS ?= build/flow/andradite_tmu/results/asap7/andradite_tmu/eco
CHECK_ENGINE_NETLIST ?= build/signoff/tmu_engine/layout/final.v
CHECK_TOP_NETLIST ?= build/signoff/andradite_tmu/layout/final.v
CHECK_ENGINE_ODB ?= $(CHECK_ENGINE_RESULTS)/6_final.odb
CHECK_TOP_ODB ?= $(CHECK_TOP_RESULTS)/6_final.odb
CHECK_ENGINE_CHAINS ?= handoff/tmu_engine_scan_chains.json
CHECK_TOP_CHAINS ?= handoff/andradite_tmu_scan_chains.json

# Parasitics as signoff extracts them; {corner} stands for SS, TT or FF.
CHECK_ENGINE_SPEF ?= build/signoff/tmu_engine/parasitics/{corner}.spef
CHECK_TOP_SPEF ?= build/signoff/andradite_tmu/parasitics/{corner}.spef
CHECK_ENGINES := u_engine0 u_engine1 u_engine2 u_engine3
check_flat_spef = $(subst {corner},$(1),$(CHECK_TOP_SPEF)) \
  $(foreach engine,$(CHECK_ENGINES),$(subst {corner},$(1),$(CHECK_ENGINE_SPEF))@$(engine))

CHECK_MODES := func shift capture mbist
CHECK_CORNERS := slow fast

check_comma := ,

# A run whose log is kept, shown without the Liberty reader's warnings
check_run = mkdir -p $(CHECKS_OUT); \
  if $(1) > $(CHECKS_OUT)/$(2).log 2>&1; then grep -v '^Warning' $(CHECKS_OUT)/$(2).log | tail -$(3); \
  else grep -v '^Warning' $(CHECKS_OUT)/$(2).log | tail -30; exit 1; fi

# A bad input must make its check fail, and with the expected message.
check_expect_fail = mkdir -p $(CHECKS_OUT); \
  if $(1) > $(CHECKS_OUT)/$(2).log 2>&1; then echo "FAIL: $(2) passed on a bad input"; exit 1; fi; \
  grep -q -- '$(3)' $(CHECKS_OUT)/$(2).log || { tail -20 $(CHECKS_OUT)/$(2).log; \
    echo "FAIL: $(2) failed, but not with '$(3)'"; exit 1; }; \
  echo "$(2): failed as it should: $$(grep -m1 -- '$(3)' $(CHECKS_OUT)/$(2).log)"

.PHONY: own-checks own-checks-bad
own-checks: check-fourstate check-slvt check-bist-sim check-chains check-shift-sim check-stagger \
  check-flat-timing check-clock-slew check-ir
own-checks-bad: check-fourstate-bad check-slvt-bad check-bist-sim-bad check-chains-bad check-shift-sim-bad \
  check-stagger-bad check-flat-timing-bad check-clock-slew-bad check-ir-bad

# Four-state reset simulation
.PHONY: check-fourstate check-fourstate-rtl check-fourstate-netlist check-fourstate-bad
check-fourstate: check-fourstate-rtl check-fourstate-netlist
check-fourstate-rtl:
	$(CHECKS_PYTHON) checks/fourstate.py $(CHECKS_OUT)/fourstate_rtl
check-fourstate-netlist:
	$(CHECKS_PYTHON) checks/fourstate.py $(CHECKS_OUT)/fourstate_netlist \
	  --netlist $(CHECK_TOP_NETLIST) --netlist $(CHECK_ENGINE_NETLIST)
check-fourstate-bad:
	@$(call check_expect_fail,$(CHECKS_PYTHON) checks/fourstate.py $(CHECKS_OUT)/fourstate_bad --after-sweep 20 \
	  --replace rtl/tmu_clock_div.sv=$(CHECK_CASES)/clock_div_no_reset.sv,fourstate_bad,axi_phase is x)

# SLVT share
.PHONY: check-slvt check-slvt-bad
check-slvt:
	$(CHECKS_PYTHON) checks/slvt.py tmu_engine=$(CHECK_ENGINE_NETLIST) andradite_tmu=$(CHECK_TOP_NETLIST)
check-slvt-bad:
	@$(call check_expect_fail,$(CHECKS_PYTHON) checks/slvt.py tmu_engine=$(CHECK_CASES)/slvt_engine.v \
	  andradite_tmu=$(CHECK_CASES)/slvt_top.v,slvt_bad,SLVT share over)

# Memory BIST through the TAP
.PHONY: check-bist-sim check-bist-sim-rtl check-bist-sim-netlist check-bist-sim-bad
check-bist-sim: check-bist-sim-rtl check-bist-sim-netlist
check-bist-sim-rtl:
	$(CHECKS_PYTHON) checks/bist_sim.py $(CHECKS_OUT)/bist_rtl
check-bist-sim-netlist:
	$(CHECKS_PYTHON) checks/bist_sim.py $(CHECKS_OUT)/bist_netlist \
	  --netlist $(CHECK_TOP_NETLIST) --netlist $(CHECK_ENGINE_NETLIST)
check-bist-sim-bad:
	@$(call check_expect_fail,$(CHECKS_PYTHON) checks/bist_sim.py $(CHECKS_OUT)/bist_bad \
	  --replace macros/fakeram_32x46.sv=$(CHECK_CASES)/faulty_ram_32x46.sv$(check_comma)tests/cases/faulty_ram.sv,bist_bad,fail 01111)

# Scan chain description, as handed over
check_chains = $(CHECKS_PYTHON) checks/chains.py --top-chains $(1) --top-netlist $(2) \
  --engine-chains $(3) --engine-netlist $(4)
.PHONY: check-chains check-chains-bad
check-chains:
	$(call check_chains,$(CHECK_TOP_CHAINS),$(CHECK_TOP_NETLIST),$(CHECK_ENGINE_CHAINS),$(CHECK_ENGINE_NETLIST))
check-chains-bad:
	$(call check_chains,$(CHECK_CASES)/scan_top.json,$(CHECK_CASES)/scan_top.v,$(CHECK_CASES)/scan_engine.json,$(CHECK_CASES)/scan_engine.v)
	@$(call check_expect_fail,$(call check_chains,$(CHECK_CASES)/scan_top_bad.json,$(CHECK_CASES)/scan_top.v,$(CHECK_CASES)/scan_engine.json,$(CHECK_CASES)/scan_engine.v),chains_bad,ends on synchronizer first stage)
	@$(call check_expect_fail,$(call check_chains,$(CHECK_CASES)/scan_top.json,$(CHECK_CASES)/scan_top_rising_head.v,$(CHECK_CASES)/scan_engine.json,$(CHECK_CASES)/scan_engine.v),chains_rising_head,must take the falling edge of g1)
	@$(call check_expect_fail,$(call check_chains,$(CHECK_CASES)/scan_top_long.json,$(CHECK_CASES)/scan_top.v,$(CHECK_CASES)/scan_engine_long.json,$(CHECK_CASES)/scan_engine_long.v),chains_long,chains are not balanced: 3 to 5)

# Scan shift simulation, with the stagger lines at their slow and fast delays
# One line delays about 825 ps at SS and 275 ps at FF, the on-die stagger
# span of about 3.3 ns and 1.1 ns that the design review works with (S2).
# At 1,400 ps a line the heads of engines 2 and 3 take scan_in after the
# tester has changed it.
CHECK_SHIFT_DELAYS := --line-delay slow=825 --line-delay fast=275
check_shift = $(CHECKS_PYTHON) checks/shift_sim.py $(1) --top-netlist $(2) --top-chains $(3) \
  --engine-netlist $(4) --engine-chains $(5) $(6)
.PHONY: check-shift-sim check-shift-sim-bad
check-shift-sim:
	$(call check_shift,$(CHECKS_OUT)/shift,$(CHECK_TOP_NETLIST),$(CHECK_TOP_CHAINS),$(CHECK_ENGINE_NETLIST),$(CHECK_ENGINE_CHAINS),$(CHECK_SHIFT_DELAYS))
check-shift-sim-bad:
	$(call check_shift,$(CHECKS_OUT)/shift_small,$(CHECK_CASES)/scan_top.v,$(CHECK_CASES)/scan_top.json,$(CHECK_CASES)/scan_engine.v,$(CHECK_CASES)/scan_engine.json,$(CHECK_SHIFT_DELAYS))
	@$(call check_expect_fail,$(call check_shift,$(CHECKS_OUT)/shift_rising_head,$(CHECK_CASES)/scan_top_rising_head.v,$(CHECK_CASES)/scan_top.json,$(CHECK_CASES)/scan_engine.v,$(CHECK_CASES)/scan_engine.json,$(CHECK_SHIFT_DELAYS)),shift_rising_head,(u_engine1 chain 0) from scan_in)
	@$(call check_expect_fail,$(call check_shift,$(CHECKS_OUT)/shift_late,$(CHECK_CASES)/scan_top.v,$(CHECK_CASES)/scan_top.json,$(CHECK_CASES)/scan_engine.v,$(CHECK_CASES)/scan_engine.json,--line-delay late=1400),shift_late,(u_engine2 chain 0) from scan_in)
	@$(call check_expect_fail,$(call check_shift,$(CHECKS_OUT)/shift_bad,$(CHECK_CASES)/scan_top.v,$(CHECK_CASES)/scan_top_bad.json,$(CHECK_CASES)/scan_engine.v,$(CHECK_CASES)/scan_engine.json,$(CHECK_SHIFT_DELAYS)),shift_bad,holds . after the)
	@$(call check_expect_fail,$(call check_shift,$(CHECKS_OUT)/shift_short_load,$(CHECK_CASES)/scan_top.v,$(CHECK_CASES)/scan_top.json,$(CHECK_CASES)/scan_engine.v,$(CHECK_CASES)/scan_engine.json,$(CHECK_SHIFT_DELAYS) --short-load),shift_short_load,tail holds a bit from before the)

# Stagger offsets, read flat from the final netlists and their parasitics
CHECK_STAGGER_SDC ?= constraints/andradite_tmu/shift.sdc
check_stagger = STAGGER_CORNER=$(1) STAGGER_DESIGN="$(2)" STAGGER_SPEF="$(3)" STAGGER_SDC=$(4) \
  sta -no_init -no_splash -exit checks/stagger.tcl
.PHONY: check-stagger check-stagger-bad
check-stagger:
	@$(call check_run,$(call check_stagger,slow,$(CHECK_TOP_NETLIST) $(CHECK_ENGINE_NETLIST),$(call check_flat_spef,SS),$(CHECK_STAGGER_SDC)),stagger_slow,20)
	@$(call check_run,$(call check_stagger,fast,$(CHECK_TOP_NETLIST) $(CHECK_ENGINE_NETLIST),$(call check_flat_spef,FF),$(CHECK_STAGGER_SDC)),stagger_fast,20)
check-stagger-bad:
	@$(call check_run,$(call check_stagger,fast,$(CHECK_CASES)/stagger_top.v,none,$(CHECK_CASES)/stagger_shift.sdc),stagger_small,20)
	@$(call check_expect_fail,$(call check_stagger,fast,$(CHECK_CASES)/stagger_top_bad.v,none,$(CHECK_CASES)/stagger_shift.sdc),stagger_bad,under 200)

# Flat timing of the top with its engines, and the skew through the hierarchy
check_flat = FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_NETLISTS="$(3)" FLAT_SPEF="$(4)" FLAT_SDC=$(5) \
  sta -no_init -no_splash -exit checks/flat_timing.tcl
CHECK_FLAT_RUNS := $(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),check-flat-timing-$(mode)-$(corner)))
.PHONY: check-flat-timing check-flat-timing-bad $(CHECK_FLAT_RUNS)
check-flat-timing: $(CHECK_FLAT_RUNS)
$(CHECK_FLAT_RUNS): check-flat-timing-%:
	@mkdir -p $(CHECKS_OUT)
	@mode=$(word 1,$(subst -, ,$*)); corner=$(word 2,$(subst -, ,$*)); \
	tag=$$( [ $$corner = slow ] && echo SS || echo FF ); \
	spef="$(subst {corner},$$tag,$(CHECK_TOP_SPEF)) $(foreach engine,$(CHECK_ENGINES),$(subst {corner},$$tag,$(CHECK_ENGINE_SPEF))@$(engine))"; \
	$(call check_flat,$$mode,$$corner,$(CHECK_TOP_NETLIST) $(CHECK_ENGINE_NETLIST),$$spef,constraints/andradite_tmu/$$mode.sdc) \
	  > $(CHECKS_OUT)/flat_$*.log 2>&1; status=$$?; \
	grep -E '^(func|shift|capture|mbist|skew|  earliest|  latest|crossing|FAIL|PASS|note)' $(CHECKS_OUT)/flat_$*.log; exit $$status
check-flat-timing-bad:
	@$(call check_run,$(call check_flat,func,slow,$(CHECK_CASES)/flat_top.v $(CHECK_CASES)/flat_engine.v,none,$(CHECK_CASES)/flat_func.sdc),flat_timing_small,6)
	@$(call check_expect_fail,$(call check_flat,func,slow,$(CHECK_CASES)/flat_top.v $(CHECK_CASES)/flat_engine_bad.v,none,$(CHECK_CASES)/flat_func.sdc),flat_timing_bad,skew over 100)
	@$(call check_expect_fail,$(call check_flat,func,slow,$(CHECK_CASES)/flat_top.v $(CHECK_CASES)/flat_engine_unclocked.v,none,$(CHECK_CASES)/flat_func.sdc),flat_timing_unclocked,without a clock arrival)
	@$(call check_run,$(call check_flat,shift,fast,$(CHECK_CASES)/flat_shift_top.v $(CHECK_CASES)/flat_shift_engine.v,none,$(CHECK_CASES)/flat_shift.sdc),flat_timing_shift_small,6)
	@$(call check_expect_fail,$(call check_flat,shift,fast,$(CHECK_CASES)/flat_shift_top.v $(CHECK_CASES)/flat_shift_engine_bad.v,none,$(CHECK_CASES)/flat_shift.sdc),flat_timing_shift_bad,is not deselected by scan_en)
	@$(call check_run,$(call check_flat,func,slow,$(CHECK_CASES)/flat_head_top.v $(CHECK_CASES)/flat_head_engine.v,none,$(CHECK_CASES)/flat_head_func.sdc),flat_timing_heads_small,11)
	@$(call check_expect_fail,$(call check_flat,func,slow,$(CHECK_CASES)/flat_head_top_bad.v $(CHECK_CASES)/flat_head_engine.v,none,$(CHECK_CASES)/flat_head_func.sdc),flat_timing_heads_bad,is not an SI pin held deselected by scan_en)

# Clock-path slew, where an SDC limits it
.PHONY: check-clock-slew check-clock-slew-bad
check-clock-slew:
	$(CHECKS_PYTHON) checks/clock_slew.py --sdc-dir constraints/tmu_engine --top tmu_engine \
	  --netlist $(CHECK_ENGINE_NETLIST) --spef $(CHECK_ENGINE_SPEF) --out $(CHECKS_OUT)/clock_slew_engine
	$(CHECKS_PYTHON) checks/clock_slew.py --sdc-dir constraints/andradite_tmu --top andradite_tmu \
	  --netlist $(CHECK_TOP_NETLIST) --netlist $(CHECK_ENGINE_NETLIST) --spef $(CHECK_TOP_SPEF) \
	  $(foreach engine,$(CHECK_ENGINES),--spef $(CHECK_ENGINE_SPEF)@$(engine)) --out $(CHECKS_OUT)/clock_slew_top
check-clock-slew-bad:
	@$(call check_expect_fail,$(CHECKS_PYTHON) checks/clock_slew.py --sdc-dir $(CHECK_CASES)/clock_slew --top andradite_tmu \
	  --netlist $(CHECK_CASES)/flat_top.v --netlist $(CHECK_CASES)/flat_engine_bad.v --spef none \
	  --out $(CHECKS_OUT)/clock_slew_bad,clock_slew_bad,over their slew limit)

# Static IR drop at both levels, func at 1.25 times the workload's peak and shift
# The databases are the ones signoff exported the netlists and parasitics from,
# so that all of them still agree when a level's flow is run again.
CHECK_IR_ENGINE_ODB ?= build/signoff/tmu_engine/layout/final.odb
CHECK_IR_TOP_ODB ?= build/signoff/andradite_tmu/layout/final.odb
CHECK_IR_BAD_ODB ?= build/flow/tmu_engine/results/asap7/tmu_engine/base/3_place.odb
.PHONY: check-ir check-ir-bad
check-ir:
	$(CHECKS_PYTHON) checks/ir.py $(CHECKS_OUT)/ir --engine-odb $(CHECK_IR_ENGINE_ODB) --top-odb $(CHECK_IR_TOP_ODB) \
	  --engine-spef $(subst {corner},TT,$(CHECK_ENGINE_SPEF)) --top-spef $(subst {corner},TT,$(CHECK_TOP_SPEF)) \
	  --netlist $(CHECK_TOP_NETLIST) --netlist $(CHECK_ENGINE_NETLIST)
check-ir-bad:
	@$(call check_expect_fail,$(CHECKS_PYTHON) checks/ir.py $(CHECKS_OUT)/ir_bad --engine-odb $(CHECK_IR_BAD_ODB) \
	  --top-odb none --modes shift --engine-only --sram-power $(CHECK_CASES)/ir_hot_srams.txt,ir_bad,over its 0.6% share)
