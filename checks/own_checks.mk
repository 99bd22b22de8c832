# ----------------------------------------------------------------------------
# own_checks.mk
# Four-state, latency and utilization checks with bad inputs
# ----------------------------------------------------------------------------

include tools/own_sim.mk

PYTHON          ?= python3
OWN_DIR         := $(BUILD)/own_checks
OWN_PIN         ?= taskset -c 8-14
OWN_TIMEOUT_S   ?= 600

# RTL under test and the placed lane of the utilization case
OWN_RTL         ?= rtl
OWN_LANE_DEF    ?= $(or $(LANE_PLACED_DEF),build/phys/tfb_lane/place.def)

.PHONY: own-checks xcheck xcheck-bad latency latency-bad utilization-bad

own-checks: xcheck xcheck-bad latency latency-bad utilization-bad

# ============================================================================
# Simulation runs
# ============================================================================

# own_sim_run: folder, RTL folder, testbench, top module. Leaves files.f,
# sim.log and the simulator's exit status in the folder.
define own_sim_run
	@mkdir -p $(1)
	@checks/own_sources.sh $(2) $(3) > $(1)/files.f
	@start=$$(date +%s%N); \
	$(OWN_PIN) timeout $(OWN_TIMEOUT_S) $(call own_sim,$(1)/files.f,$(4)) > $(1)/sim.log 2>&1; \
	status=$$?; echo $$status > $(1)/status; \
	echo "$(4) on $(2): exit $$status, $$(( ($$(date +%s%N) - start) / 1000000 )) ms"
endef

# own_expect_pass: name, folder, pass line, fail marker
define own_expect_pass
	@if [ "$$(cat $(2)/status)" = 0 ] && grep -qE '$(3)' $(2)/sim.log && ! grep -q '$(4)' $(2)/sim.log; then \
	    echo "$(1): PASS"; \
	else \
	    tail -n 5 $(2)/sim.log; echo "$(1): FAIL (log $(2)/sim.log)"; exit 1; \
	fi
endef

# own_expect_fail: name, folder, failure line that the broken input must give
define own_expect_fail
	@if [ "$$(cat $(2)/status)" != 0 ] && grep -qE '$(3)' $(2)/sim.log; then \
	    echo "$(1): PASS, the check failed on the broken input"; \
	else \
	    tail -n 5 $(2)/sim.log; echo "$(1): FAIL, no failure matching '$(3)' (log $(2)/sim.log)"; exit 1; \
	fi
endef

# ============================================================================
# Four-state outputs
# ============================================================================

xcheck:
	@rm -rf $(OWN_DIR)/xcheck
	$(call own_sim_run,$(OWN_DIR)/xcheck,$(OWN_RTL),tb/xcheck_tb.sv,xcheck_tb)
	@grep '^XCHECK' $(OWN_DIR)/xcheck/sim.log || true
	$(call own_expect_pass,xcheck,$(OWN_DIR)/xcheck,^XCHECK PASS,XCHECK FAIL)

# Broken input: top_apb.sv with the reset assignment of pready deleted,
# the line after "if (!rst_n) begin" in the transfer register block. The
# register is then unknown from power-up until the first pclk edge after
# presetn rises.
xcheck-bad:
	@rm -rf $(OWN_DIR)/xcheck-bad
	@mkdir -p $(OWN_DIR)/xcheck-bad
	@cp -r $(OWN_RTL) $(OWN_DIR)/xcheck-bad/rtl
	sed -i '/if (!rst_n) begin/{n;/^ *pready *<= 1.b0;$$/d}' $(OWN_DIR)/xcheck-bad/rtl/top_apb.sv
	@test "$$(diff $(OWN_RTL)/top_apb.sv $(OWN_DIR)/xcheck-bad/rtl/top_apb.sv | grep -c '^[<>]')" = 1 \
	    || { echo "xcheck-bad: the edit did not delete exactly one line"; exit 1; }
	$(call own_sim_run,$(OWN_DIR)/xcheck-bad,$(OWN_DIR)/xcheck-bad/rtl,tb/xcheck_tb.sv,xcheck_tb)
	@grep '^XCHECK' $(OWN_DIR)/xcheck-bad/sim.log || true
	$(call own_expect_fail,xcheck-bad,$(OWN_DIR)/xcheck-bad,^XCHECK FAIL port pready )

# ============================================================================
# ADC pins to DAC pins latency
# ============================================================================

latency:
	@rm -rf $(OWN_DIR)/latency
	$(call own_sim_run,$(OWN_DIR)/latency,$(OWN_RTL),tb/latency_tb.sv,latency_tb)
	@grep -E '^(LATENCY|latency)' $(OWN_DIR)/latency/sim.log || true
	$(call own_expect_pass,latency,$(OWN_DIR)/latency,^latency 12 cycles$$,LATENCY FAIL)

# Broken input: top_kick_merge.sv with a register kick_extra between the
# applied kick and the DAC bank, reset like the bank. The impulse must
# then arrive at edge 13.
latency-bad:
	@rm -rf $(OWN_DIR)/latency-bad
	@mkdir -p $(OWN_DIR)/latency-bad
	@cp -r $(OWN_RTL) $(OWN_DIR)/latency-bad/rtl
	sed -i -e 's/^  logic \[95:0\] kick;$$/&\n  logic [95:0] kick_extra;/' \
	    -e 's/^\(      \)dac_data\( <= .0;\)$$/\1kick_extra\2\n&/' \
	    -e 's/^      dac_data <= kick_applied;$$/      kick_extra <= kick_applied;\n      dac_data   <= kick_extra;/' \
	    $(OWN_DIR)/latency-bad/rtl/top_kick_merge.sv
	@test "$$(grep -c kick_extra $(OWN_DIR)/latency-bad/rtl/top_kick_merge.sv)" = 4 \
	    || { echo "latency-bad: the edit did not add the register"; exit 1; }
	$(call own_sim_run,$(OWN_DIR)/latency-bad,$(OWN_DIR)/latency-bad/rtl,tb/latency_tb.sv,latency_tb)
	@grep -E '^(LATENCY|latency)' $(OWN_DIR)/latency-bad/sim.log || true
	$(call own_expect_fail,latency-bad,$(OWN_DIR)/latency-bad,^latency 13 cycles$$)

# ============================================================================
# Router violations and unwired nets
# ============================================================================

# Every routing stage of both levels: the router's violation reports and the
# stage's routed layout. A miss stops CI unless signoff/pending lists it.
ROUTE_CHECK := $(OWN_PIN) $(PYTHON) checks/route_check.py

.PHONY: route-check route-check-bad

route-check:
	@failed=0; \
	for level in tfb_lane tfb_top; do \
	    $(ROUTE_CHECK) --name $$level.route --drc $(PHYS_DIR)/$$level/reports/route.drc.rpt \
	        --def $(PHYS_DIR)/$$level/final.def || failed=1; \
	    $(ROUTE_CHECK) --name $$level.spares --drc $(SPARES_PHYS)/$$level/reports/spares.route.drc.rpt \
	        --def $(SPARES_PHYS)/$$level/final.def || failed=1; \
	done; exit $$failed

# Broken inputs, written by hand: a report with two violations, one with a
# line of no known form, and a layout with a net that has no wiring
ROUTE_CASES := tests/cases/route_check

route-check-bad:
	@mkdir -p $(OWN_DIR)
	@if $(ROUTE_CHECK) --name bad --drc $(ROUTE_CASES)/violations.drc.rpt --def $(ROUTE_CASES)/unwired.def \
	    > $(OWN_DIR)/route-check-bad.log 2>&1; then echo "route-check-bad: FAIL, the broken case passed"; exit 1; fi
	@grep '^FAIL' $(OWN_DIR)/route-check-bad.log
	@grep -q '^FAIL violations .*: 2 (1 Metal Spacing, 1 Short)' $(OWN_DIR)/route-check-bad.log \
	    && grep -q '^FAIL unwired .*: 1 of 3 nets (first: second_out)' $(OWN_DIR)/route-check-bad.log \
	    || { echo "route-check-bad: FAIL, a violation or the unwired net was not found"; exit 1; }
	@if $(ROUTE_CHECK) --name bad --drc $(ROUTE_CASES)/unparsed.drc.rpt --def $(ROUTE_CASES)/unwired.def \
	    > $(OWN_DIR)/route-check-unparsed.log 2>&1; then echo "route-check-bad: FAIL, the unparsed report passed"; exit 1; fi
	@grep '^FAIL inputs: .*unparsed line' $(OWN_DIR)/route-check-unparsed.log \
	    || { echo "route-check-bad: FAIL, the unparsed line went unnoticed"; exit 1; }
	@echo "route-check-bad: PASS, the check failed on every broken input"

# ============================================================================
# Clock rule and enable chains
# ============================================================================

# Broken inputs: the finished top with the clock rule taken off the first
# trunk net, and the finished lane with the datapath enable register moved
# 100 um from its gate. Each must fail its own item alone.
RULES_BAD := $(OWN_DIR)/floorplan-rules-bad

.PHONY: floorplan-rules-bad clock-layers

floorplan-rules-bad:
	@rm -rf $(RULES_BAD)
	@mkdir -p $(RULES_BAD)
	sed 's/^\(    - clock_trunk_1_net .*\) + NONDEFAULTRULE clock_double/\1/' $(SPARES_TOP)/final.def > $(RULES_BAD)/top.def
	@test "$$(diff $(SPARES_TOP)/final.def $(RULES_BAD)/top.def | grep -c '^>')" = 1 \
	    || { echo "floorplan-rules-bad: the rule was not taken off one net"; exit 1; }
	awk '/^    - run\$$_DFF_PP1_ / { $$8 = $$8 + 100000 } { print }' $(SPARES_LANE)/final.def > $(RULES_BAD)/lane.def
	@test "$$(diff $(SPARES_LANE)/final.def $(RULES_BAD)/lane.def | grep -c '^>')" = 1 \
	    || { echo "floorplan-rules-bad: the register was not moved"; exit 1; }
	$(OWN_PIN) $(PYTHON) checks/floorplan_check.py --top-finished $(RULES_BAD)/top.def \
	    --lane-finished $(RULES_BAD)/lane.def > $(RULES_BAD)/run.log 2>&1 || true
	@grep -E '^FAIL' $(RULES_BAD)/run.log || true
	@if [ "$$(grep -c '^FAIL' $(RULES_BAD)/run.log)" = 2 ] && grep -q '^FAIL clock_rule.nets: .*without: .*clock_trunk_1_net' $(RULES_BAD)/run.log \
	    && grep -q '^FAIL enable_chains: run' $(RULES_BAD)/run.log; then \
	    echo "floorplan-rules-bad: PASS, each broken layout failed its item alone"; \
	else \
	    echo "floorplan-rules-bad: FAIL, see $(RULES_BAD)/run.log"; exit 1; \
	fi

# Trunk and tree of the top on Metal5 and TopMetal1
clock-layers:
	$(OWN_PIN) $(PYTHON) checks/floorplan_check.py --clock-layers

# ============================================================================
# Standard-cell utilization
# ============================================================================

# Broken input: the placed lane with its die 10% wider and 10% taller,
# cells and macros left in place, so that the same cell area lies over a
# larger free area. The real layout must pass the item first, or the case
# would show nothing.
UTILIZATION_BAD := $(OWN_DIR)/utilization-bad

utilization-bad:
	@rm -rf $(UTILIZATION_BAD)
	@mkdir -p $(UTILIZATION_BAD)
	@test -f $(OWN_LANE_DEF) || { echo "utilization-bad: $(OWN_LANE_DEF) is missing"; exit 1; }
	$(OWN_PIN) $(PYTHON) checks/floorplan_check.py --level tfb_lane --lane-def $(OWN_LANE_DEF) \
	    > $(UTILIZATION_BAD)/real.log 2>&1 || true
	@grep '^PASS utilization.lane' $(UTILIZATION_BAD)/real.log \
	    || { tail -n 5 $(UTILIZATION_BAD)/real.log; echo "utilization-bad: FAIL, the real layout does not pass the item"; exit 1; }
	awk '/^DIEAREA / && NF == 10 { $$7 = int($$7 * 1.1); $$8 = int($$8 * 1.1) } { print }' \
	    $(OWN_LANE_DEF) > $(UTILIZATION_BAD)/enlarged.def
	@test "$$(diff $(OWN_LANE_DEF) $(UTILIZATION_BAD)/enlarged.def | grep -c '^>')" = 1 \
	    || { echo "utilization-bad: the DIEAREA line was not changed"; exit 1; }
	@grep '^DIEAREA' $(UTILIZATION_BAD)/enlarged.def
	$(OWN_PIN) $(PYTHON) checks/floorplan_check.py --level tfb_lane --lane-def $(UTILIZATION_BAD)/enlarged.def \
	    > $(UTILIZATION_BAD)/enlarged.log 2>&1; echo $$? > $(UTILIZATION_BAD)/status
	@grep 'utilization' $(UTILIZATION_BAD)/enlarged.log || true
	@if [ "$$(cat $(UTILIZATION_BAD)/status)" != 0 ] && grep -q '^FAIL utilization.lane' $(UTILIZATION_BAD)/enlarged.log; then \
	    echo "utilization-bad: PASS, the check failed on the broken input"; \
	else \
	    tail -n 5 $(UTILIZATION_BAD)/enlarged.log; echo "utilization-bad: FAIL, utilization.lane did not fail"; exit 1; \
	fi
