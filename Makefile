# ----------------------------------------------------------------------------
# Makefile
# Build, check and sign-off targets of Cedaredge-TFB
# ----------------------------------------------------------------------------

SHELL          := /bin/bash
.SHELLFLAGS    := -o pipefail -c
.DEFAULT_GOAL  := help

BUILD          := build
SYNTH_DIR      := $(BUILD)/synth
EQUIV_DIR      := $(BUILD)/equiv
STAMP_DIR      := $(BUILD)/stamps
CI_DIR         := $(BUILD)/ci

PYTHON         ?= python3
SIGNOFF        ?= signoff
SIGNOFF_JOBS   ?= 4

# Timing view of the routed lane, read by the top's synthesis. The
# equivalence proof synthesizes the top with the lane as a box instead.
LANE_LIB_SLOW  ?= $(BUILD)/views/tfb_lane/tfb_lane.slow.lib
SYNTH_LANE_BOX ?= 0

include tools/tools.mk
include flow/phys.mk
include flow/views.mk
include checks/own_checks.mk
include checks/scan_shift.mk
include checks/power.mk
include tools/coupling.mk

# ============================================================================
# Sources
# ============================================================================

# The design files list every RTL file once, in compile order
design_files    = $(shell $(PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

LANE_RTL       := $(call design_files,designs/tfb_lane.json)
TOP_RTL        := $(call design_files,designs/tfb_top.json)

# The top builds the lane as a box, so it leaves out the lane's own units
TOP_SYNTH_RTL  := $(filter-out rtl/lane_%,$(TOP_RTL))

LANE_MACROS    := RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist
TOP_MACROS     := RM_IHPSG13_1P_512x64_c2_bm_bist

LANE_SDC       := constraints/tfb_lane.func.sdc
TOP_SDC        := constraints/tfb_top.func.sdc

LANE_TIMING    := $(if $(filter 1,$(SYNTH_LANE_BOX)),,$(LANE_LIB_SLOW))
TOP_BOXES      := $(if $(LANE_TIMING),,tfb_lane)

# ============================================================================
# Content stamps
# ============================================================================

# A stamp holds the hash of its inputs' content and of a text (tool
# versions), and is rewritten only when that hash changes. Stages depend on
# stamps, so a new date alone redoes nothing.

# stamp_rule: stamp file, input files, text
define stamp_rule
$(1): FORCE
	@mkdir -p $$(@D)
	@{ echo '$(3)'; sha256sum $(2); } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv -f $$@.new $$@; fi
endef

FORCE:

# ============================================================================
# Synthesis
# ============================================================================

LANE_NETLIST   := $(SYNTH_DIR)/tfb_lane/tfb_lane.synth.v
TOP_NETLIST    := $(SYNTH_DIR)/tfb_top/tfb_top.synth.v

$(eval $(call stamp_rule,$(STAMP_DIR)/synth.tfb_lane,$(LANE_RTL) $(LANE_SDC) tools/synth.tcl tools/tools.mk,$(SYNTH_VERSION)))
$(eval $(call stamp_rule,$(STAMP_DIR)/synth.tfb_top,$(TOP_SYNTH_RTL) $(TOP_SDC) $(LANE_TIMING) tools/synth.tcl tools/tools.mk,$(SYNTH_VERSION) $(TOP_BOXES)))

$(LANE_NETLIST): $(STAMP_DIR)/synth.tfb_lane
	$(call synth_run,tfb_lane,$(LANE_RTL),$(LANE_SDC),$(LANE_MACROS),rst_n,,)

$(STAMP_DIR)/synth.tfb_top: $(LANE_TIMING)
$(TOP_NETLIST): $(STAMP_DIR)/synth.tfb_top
	$(call synth_run,tfb_top,$(TOP_SYNTH_RTL),$(TOP_SDC),$(TOP_MACROS),core_rst_n presetn,$(TOP_BOXES),$(LANE_TIMING))

.PHONY: synth-lane synth-top synth count

synth-lane: $(LANE_NETLIST)

synth-top: $(TOP_NETLIST)

synth: synth-lane synth-top

count: $(LANE_NETLIST) $(TOP_NETLIST)
	@paste $(SYNTH_DIR)/tfb_lane/tfb_lane.counts.txt $(SYNTH_DIR)/tfb_top/tfb_top.counts.txt \
	    | awk '{ printf "%-24s %14s %14s\n", $$1, $$2, $$4 }'

# ============================================================================
# Equivalence with the RTL
# ============================================================================

# The physical flow may point these at its last netlist
EQUIV_LANE_NETLIST ?= $(LANE_NETLIST)
# The top is proved with the lane as a box. Once the lane's timing view
# exists the flow's own top netlist reads the lane as a library cell, which
# the equivalence checker cannot open, so the proof uses a second synthesis
# of the same sources in its own folder.
BOX_SYNTH_DIR      := $(BUILD)/synth_box
EQUIV_TOP_NETLIST  ?= $(BOX_SYNTH_DIR)/tfb_top/tfb_top.synth.v

ifneq ($(SYNTH_DIR),$(BOX_SYNTH_DIR))
$(BOX_SYNTH_DIR)/tfb_top/tfb_top.synth.v: FORCE
	$(MAKE) --no-print-directory SYNTH_DIR=$(BOX_SYNTH_DIR) STAMP_DIR=$(BOX_SYNTH_DIR)/stamps \
	    SYNTH_LANE_BOX=1 synth-top
endif
EQUIV_HOLD         ?=

.PHONY: equiv-lane equiv-top

equiv-lane: $(EQUIV_LANE_NETLIST)
	$(call equiv_run,tfb_lane,$(LANE_RTL),$(EQUIV_LANE_NETLIST),$(SYNTH_DIR)/tfb_lane/stages,$(LANE_MACROS),,clk,$(EQUIV_HOLD))

equiv-top: $(EQUIV_TOP_NETLIST)
	$(call equiv_run,tfb_top,$(TOP_SYNTH_RTL),$(EQUIV_TOP_NETLIST),$(dir $(EQUIV_TOP_NETLIST))stages,$(TOP_MACROS),tfb_lane,core_clk pclk,$(EQUIV_HOLD))

# ============================================================================
# Model, cases and bench
# ============================================================================

.PHONY: cases cases-check model-test bench rls-unit

cases:
	$(PYTHON) model/gen_cases.py

cases-check:
	$(PYTHON) model/gen_cases.py --check

model-test:
	$(PYTHON) -m pytest -q model

bench:
	tb/run_bench.sh

# RLS engine alone against update vectors from the model
RLS_UNIT_DIR := $(BUILD)/rls_unit
SRAM_MODELS  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

rls-unit:
	@mkdir -p $(RLS_UNIT_DIR)
	$(PYTHON) tests/unit/rls_vectors.py $(RLS_UNIT_DIR)/vectors.txt --seed 1
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module rls_tb --timescale 1ns/1ps \
	    --build-jobs 4 -Mdir $(RLS_UNIT_DIR)/obj -o Vrls_tb \
	    rtl/tfb_pkg.sv rtl/top_rls.sv rtl/top_rls_covariance.sv rtl/top_rls_recip.sv rtl/sram_1p_512x64.sv \
	    rtl/clock_gate.sv tb/cells/sg13g2_cells.sv $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	    $(SRAM_MODELS)/RM_IHPSG13_1P_512x64_c2_bm_bist.v tests/unit/rls_tb.sv > $(RLS_UNIT_DIR)/build.log 2>&1 \
	    || { grep -m 20 %Error $(RLS_UNIT_DIR)/build.log; exit 1; }
	timeout 600 $(RLS_UNIT_DIR)/obj/Vrls_tb +vectors=$(RLS_UNIT_DIR)/vectors.txt | tee $(RLS_UNIT_DIR)/run.log
	grep -q 'RLS unit testbench PASSED' $(RLS_UNIT_DIR)/run.log
	$(PYTHON) tests/unit/rls_vectors.py $(RLS_UNIT_DIR)/vectors_floor.txt --seed 2 --floor 16
	timeout 600 $(RLS_UNIT_DIR)/obj/Vrls_tb +vectors=$(RLS_UNIT_DIR)/vectors_floor.txt +floor=16 +seed=2 \
	    | tee $(RLS_UNIT_DIR)/run_floor.log
	grep -q 'RLS unit testbench PASSED' $(RLS_UNIT_DIR)/run_floor.log

# ============================================================================
# Sign-off
# ============================================================================

# Placed layouts from the physical flow, else the synthesized netlists
EARLY_LANE_INPUT ?= $(or $(LANE_PLACED_DEF),$(LANE_NETLIST))
EARLY_TOP_INPUT  ?= $(or $(TOP_PLACED_DEF),$(TOP_NETLIST))

.PHONY: signoff-fb-lane signoff-fb-top early-lane early-top signoff-lane signoff-top

signoff-fb-lane:
	$(SIGNOFF) run signoff/tfb_lane.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants --out $(BUILD)/signoff_fb/tfb_lane

signoff-fb-top:
	$(SIGNOFF) run signoff/tfb_top.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_fb/tfb_top

early-lane: $(EARLY_LANE_INPUT)
	$(SIGNOFF) run signoff/tfb_lane.toml -j $(SIGNOFF_JOBS) --early $(EARLY_LANE_INPUT) --out $(BUILD)/signoff_early/tfb_lane

early-top: $(EARLY_TOP_INPUT)
	$(SIGNOFF) run signoff/tfb_top.toml -j $(SIGNOFF_JOBS) --early $(EARLY_TOP_INPUT) --out $(BUILD)/signoff_early/tfb_top

# SIGNOFF_FLAGS takes --record or --release for the runs that the README quotes
SIGNOFF_FLAGS  ?=

signoff-lane:
	$(SIGNOFF) run signoff/tfb_lane.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-top:
	$(SIGNOFF) run signoff/tfb_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# The kit's extra DRC rules, which a release run of either level leaves
# out. The lane's configuration takes them as it stands; the top's takes
# them through a copy with its decks setting turned on.
DRC_EXTRA_DIR  := $(BUILD)/drc_extra

.PHONY: drc-extra

drc-extra:
	@mkdir -p $(DRC_EXTRA_DIR)
	$(SIGNOFF) run signoff/tfb_lane.toml -j $(SIGNOFF_JOBS) --only drc --out $(DRC_EXTRA_DIR)/tfb_lane
	sed -e 's/^extra_rules = false/extra_rules = true/' signoff/tfb_top.toml > $(DRC_EXTRA_DIR)/tfb_top.toml
	@grep -q '^extra_rules = true' $(DRC_EXTRA_DIR)/tfb_top.toml || { echo "no decks.extra_rules line to turn on"; exit 1; }
	$(SIGNOFF) run $(DRC_EXTRA_DIR)/tfb_top.toml -j $(SIGNOFF_JOBS) --only drc --out $(DRC_EXTRA_DIR)/tfb_top

# ============================================================================
# Whole sign-off
# ============================================================================

# Every level is rebuilt to GDS first, through its spare stage, and the
# router's reports are checked. The lane is signed off before the top,
# whose levels check reads the lane's result. The own scripts follow on the
# finished levels, flat timing first, because it reads the runs'
# extraction. The hand-off views and their check come after the runs that
# they are written from, and the kit's extra DRC rules last, because they
# need most of the memory.
SIGNOFF_STEPS := phys route-check signoff-lane signoff-top flat-timing-spares scan-shift-lane-spares \
                 scan-shift-spares idle-power-spares coupling-spares xcheck latency floorplan-check clock-layers \
                 equiv-spares-lane equiv-spares-top views views-check drc-extra
SIGNOFF_LOG   := $(BUILD)/signoff_all

.PHONY: signoff

signoff: STEPS = $(SIGNOFF_STEPS)
signoff: STEP_LOG = $(SIGNOFF_LOG)

# A sign-off run's verdict is its last line; every other step passes on
# its exit status or is listed as open
signoff:
	@mkdir -p $(STEP_LOG)
	@echo "commit $$(git rev-parse HEAD)$$(git diff --quiet HEAD || echo ' with uncommitted changes')"
	@failed=0; open=0; \
	for step in $(STEPS); do \
	    start=$$(date +%s); \
	    if $(MAKE) --no-print-directory $$step > $(STEP_LOG)/$$step.log 2>&1; then status=0; else status=1; fi; \
	    case $$step in \
	    signoff-lane|signoff-top) \
	        verdict=$$(grep -o 'SIGNOFF [A-Z]*' $(STEP_LOG)/$$step.log | tail -n 1 | cut -d' ' -f2); \
	        verdict=$${verdict:-ERROR}; \
	        if [ $$status -ne 0 ] && [ $$verdict = PASS ]; then verdict=ERROR; fi ;; \
	    *) \
	        if [ $$status -eq 0 ]; then verdict=PASS; \
	        elif grep -q "^$$step " signoff/pending; then verdict=OPEN; \
	        else verdict=FAIL; fi ;; \
	    esac; \
	    case $$verdict in PASS) ;; OPEN) open=$$((open + 1)) ;; *) failed=$$((failed + 1)) ;; esac; \
	    printf '%-6s %-22s %6d s  %s\n' $$verdict $$step $$(( $$(date +%s) - start )) $(STEP_LOG)/$$step.log; \
	done; \
	if [ $$failed -gt 0 ]; then echo "overall FAIL, $$failed failed and $$open open of $(words $(STEPS)) steps"; \
	elif [ $$open -gt 0 ]; then echo "overall OPEN, $$open of $(words $(STEPS)) steps listed in signoff/pending"; \
	else echo "overall PASS"; fi; \
	[ $$failed -eq 0 ]

# ============================================================================
# Continuous integration
# ============================================================================

# Targets of the physical flow that CI runs, and its floorplan check
PHYS_CI_TARGETS    ?=
FLOORPLAN_CHECK    ?= $(PYTHON) checks/floorplan_check.py

.PHONY: ci phys-ci floorplan-check

phys-ci:
	@if [ -z "$(strip $(PHYS_CI_TARGETS))" ]; then echo "no physical flow targets are defined"; exit 1; fi
	$(MAKE) --no-print-directory $(PHYS_CI_TARGETS)

floorplan-check:
	@test -f checks/floorplan_check.py || { echo "checks/floorplan_check.py is missing"; exit 1; }
	$(FLOORPLAN_CHECK)

CI_STEPS := signoff-fb-lane signoff-fb-top model-test cases-check rls-unit bench xcheck xcheck-bad latency \
            latency-bad synth-lane synth-top phys-ci route-check route-check-bad early-lane early-top \
            floorplan-check floorplan-rules-bad clock-layers utilization-bad scan-shift-lane-spares scan-shift-spares scan-shift-bad \
            scan-shift-spares-bad flat-timing-finished flat-timing-bad idle-power idle-power-bad coupling-spares \
            coupling-bad equiv-spares-lane equiv-spares-top equiv-spares-bad

# Each step runs on, whatever the one before gave, so one run shows every
# failure. Logs stay in build/ci.
ci:
	@mkdir -p $(CI_DIR)
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    start=$$(date +%s); \
	    if $(MAKE) --no-print-directory $$step > $(CI_DIR)/$$step.log 2>&1; then \
	        verdict=PASS; passed=$$((passed + 1)); \
	    elif grep -q "^$$step " signoff/pending; then \
	        verdict=OPEN; \
	    else \
	        verdict=FAIL; failed=$$((failed + 1)); \
	    fi; \
	    printf '%s %-18s %5d s  %s\n' $$verdict $$step $$(( $$(date +%s) - start )) $(CI_DIR)/$$step.log; \
	    if [ $$verdict != PASS ]; then tail -n 5 $(CI_DIR)/$$step.log | sed 's/^/    /'; fi; \
	    if [ $$verdict = OPEN ]; then grep "^$$step " signoff/pending | sed 's/^/    listed: /'; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# ============================================================================
# Help
# ============================================================================

.PHONY: help

help:
	@echo "synth-lane synth-top count      synthesis and cell counts"
	@echo "equiv-lane equiv-top            equivalence of the synthesized netlists with the RTL"
	@echo "cases cases-check model-test    reference model"
	@echo "bench                           top-level testbench"
	@echo "rls-unit                        RLS engine alone against the model's update vectors"
	@echo "signoff-fb-lane signoff-fb-top  sign-off of the sources and bench"
	@echo "early-lane early-top            sign-off of constraints before routing"
	@echo "phys phys-lane phys-top         floorplan to GDS through the spare stage, and the"
	@echo "                                lane's views (spares-lane spares-top for that stage)"
	@echo "route-check route-check-bad     router violations and unrouted nets of every routing stage"
	@echo "flat-timing                     flat timing and clock figures, both modes and corners"
	@echo "coupling                        coupling noise of reset, test and gate-enable nets"
	@echo "                                (COUPLING_LAYOUT, COUPLING_LEVEL)"
	@echo "coupling-spares coupling-bad    coupling noise of control nets against the bound"
	@echo "noise-thresholds                switching points of the control nets' receivers"
	@echo "views views-check               hand-off views and the top's model against sign-off"
	@echo "xcheck latency                  four-state outputs and ADC-to-DAC latency"
	@echo "scan-shift-lane scan-shift-top  scan shift simulation of the routed netlists"
	@echo "idle-power                      idle standard-cell power against the workload's"
	@echo "own-checks scan-shift-bad       own checks on broken inputs (also idle-power-bad,"
	@echo "                                flat-timing-bad, scan-shift-spares-bad)"
	@echo "flat-timing-spares              own checks of the finished levels (also flat-timing-finished,"
	@echo "                                scan-shift-lane-spares, scan-shift-spares, idle-power-spares)"
	@echo "equiv-spares-lane               finished netlists against the RTL, functional mode"
	@echo "equiv-spares-top                (also equiv-spares-bad)"
	@echo "signoff-lane signoff-top        whole sign-off runs (SIGNOFF_FLAGS=--record)"
	@echo "signoff                         every level to GDS, both runs and the own scripts"
	@echo "drc-extra                       the kit's extra DRC rules on both levels"
	@echo "spares-image                    placement pictures with the spares marked"
	@echo "ci                              every CI step"

# ============================================================================
# Spare stage
# ============================================================================

include flow/spares.mk
include tools/equiv_layout.mk
