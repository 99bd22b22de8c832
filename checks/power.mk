# ----------------------------------------------------------------------------
# power.mk
# Idle standard-cell power against the workload's
# ----------------------------------------------------------------------------

include tools/power_sim.mk

# ============================================================================
# Inputs and settings
# ============================================================================

PYTHON              ?= python3
POWER_DIR           := $(BUILD)/power
POWER_LANE_LAYOUT   ?= $(PHYS_DIR)/tfb_lane/final
POWER_TOP_LAYOUT    ?= $(PHYS_DIR)/tfb_top/final
POWER_SDC           ?= constraints/tfb_top.func.sdc
POWER_STA           ?= sta -no_splash -threads 2 -exit
POWER_CORES         ?= 8-14
POWER_KEEP_VCD      ?= 0

POWER_LIMIT_PCT     ?= 15
POWER_ANNOTATED_PCT ?= 90
POWER_TURN_CYCLES   := 496

# One turn in each window. The workload's starts after the stream's 600
# zero lines and 8 turns, with the switch closed and the RLS updating. The
# idle one starts once STATUS shows the RLS and every lane stopped.
POWER_WINDOW        ?= $(POWER_TURN_CYCLES)
POWER_WORKLOAD_SKIP ?= 4568
POWER_IDLE_SKIP     ?= 0

POWER_WORKLOAD_RUN  := +test=workload +activity_skip=$(POWER_WORKLOAD_SKIP) +activity_cycles=$(POWER_WINDOW)
POWER_IDLE_RUN      := +test=idle_power +activity_skip=$(POWER_IDLE_SKIP) +activity_cycles=$(POWER_WINDOW)

# power_scenario: folder, lane and top netlists to simulate, plusargs. The
# power figures always use the layouts above.
power_scenario = POWER_SIM='$(POWER_SIM_RUN)' POWER_STA='$(POWER_STA)' PYTHON=$(PYTHON) POWER_KEEP_VCD=$(POWER_KEEP_VCD) \
                 POWER_LANE_NETLIST=$(POWER_LANE_LAYOUT).v POWER_LANE_SPEF=$(POWER_LANE_LAYOUT).spef \
                 POWER_TOP_NETLIST=$(POWER_TOP_LAYOUT).v POWER_TOP_SPEF=$(POWER_TOP_LAYOUT).spef \
                 POWER_SDC=$(POWER_SDC) taskset -c $(POWER_CORES) checks/power/scenario.sh $(1) $(2) $(3) $(4)

# power_check: idle folder, lane and top netlists of the idle run. The two
# scenarios run side by side, then the verdict reads both folders.
define power_check
	@mkdir -p $(POWER_DIR)
	@$(call power_scenario,$(POWER_DIR)/workload,$(POWER_LANE_LAYOUT).v,$(POWER_TOP_LAYOUT).v,$(POWER_WORKLOAD_RUN)) \
	    > $(POWER_DIR)/workload.log 2>&1 & workload=$$!; \
	$(call power_scenario,$(1),$(2),$(3),$(POWER_IDLE_RUN)) > $(1).log 2>&1 & idle=$$!; \
	wait $$workload; wait $$idle; cat $(POWER_DIR)/workload.log $(1).log
	$(PYTHON) checks/power/verdict.py --workload $(POWER_DIR)/workload --idle $(1) \
	    --limit-pct $(POWER_LIMIT_PCT) --min-annotated $(POWER_ANNOTATED_PCT) --min-cycles $(POWER_TURN_CYCLES)
endef

# ============================================================================
# Targets
# ============================================================================

.PHONY: idle-power idle-power-bad

idle-power:
	$(call power_check,$(POWER_DIR)/idle,$(POWER_LANE_LAYOUT).v,$(POWER_TOP_LAYOUT).v)

# Bad input: copies of both netlists with the enable of every regional clock
# gate tied high, so that the gated regions stay clocked through the idle.
# The check must fail on the ratio.
POWER_FORCED_DIR := $(POWER_DIR)/forced

idle-power-bad:
	@mkdir -p $(POWER_FORCED_DIR)
	@for level in tfb_lane tfb_top; do \
	    netlist=$$( [ $$level = tfb_lane ] && echo $(POWER_LANE_LAYOUT).v || echo $(POWER_TOP_LAYOUT).v ); \
	    sed -E "/^ *sg13g2_slgcp_1 /s/\.GATE\([^)]*\)/.GATE(1'b1)/" $$netlist > $(POWER_FORCED_DIR)/$$level.v; \
	    gates=$$(grep -c '^ *sg13g2_slgcp_1 ' $$netlist); \
	    tied=$$(grep -c "^ *sg13g2_slgcp_1 .*\.GATE(1'b1)" $(POWER_FORCED_DIR)/$$level.v); \
	    echo "$$level: $$tied of $$gates clock gate enables tied high"; \
	    [ $$gates -gt 0 ] && [ $$tied -eq $$gates ] || { echo "FAIL idle-power-bad: the edit missed a gate"; exit 1; }; \
	done
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) power-forced > $(POWER_FORCED_DIR)/verdict.log 2>&1; then \
	    cat $(POWER_FORCED_DIR)/verdict.log; echo "FAIL idle-power-bad: the check passed with the gates held open"; exit 1; \
	fi
	@cat $(POWER_FORCED_DIR)/verdict.log
	@grep -qE '^FAIL ratio [0-9.]+% is over' $(POWER_FORCED_DIR)/verdict.log \
	    || { echo "FAIL idle-power-bad: the check failed, but not on the ratio"; exit 1; }
	@echo "PASS idle-power-bad: the check failed on the ratio with the gates held open"

.PHONY: power-forced

power-forced:
	$(call power_check,$(POWER_FORCED_DIR)/idle,$(POWER_FORCED_DIR)/tfb_lane.v,$(POWER_FORCED_DIR)/tfb_top.v)
