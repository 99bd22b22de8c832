# ----------------------------------------------------------------------------
# scan_shift.mk
# Scan shift simulation of both routed levels
# ----------------------------------------------------------------------------

include tools/scan_shift.mk

# ============================================================================
# Inputs and settings
# ============================================================================

PYTHON                  ?= python3
SCAN_SHIFT_DIR          := $(BUILD)/scan_shift
SCAN_SHIFT_KIT          ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
SCAN_SHIFT_LANE_NETLIST ?= $(PHYS_DIR)/tfb_lane/final.v
SCAN_SHIFT_TOP_NETLIST  ?= $(PHYS_DIR)/tfb_top/final.v
SCAN_SHIFT_CORES        ?= 8-14
SCAN_SHIFT_THREADS      ?= 4
SCAN_SHIFT_TIME_LIMIT   ?= 300

# Shift mode as in constraints/*.scan_shift.sdc, with the resets released.
# pclk is held low because test mode moves the APB domain onto core_clk.
SCAN_SHIFT_LANE_HOLD    := test_mode=1 scan_en=1 rst_n=1
SCAN_SHIFT_TOP_HOLD     := test_mode=1 scan_en=1 core_rst_n=1 presetn=1 pclk=0

# Spare flops may stay off the chains while every input is tied
SCAN_SHIFT_SPARE_PREFIX ?= spare_

# Chain broken in the bad-input copy of the lane
SCAN_SHIFT_BAD_CHAIN    ?= 2

# scan_shift_run: level, folder, clock port, chain count, held ports, netlists
scan_shift_run = SCAN_SHIFT_SIM='$(SCAN_SHIFT_SIM_RUN)' SCAN_SHIFT_KIT=$(SCAN_SHIFT_KIT) \
                 SCAN_SHIFT_SPARE_PREFIX=$(SCAN_SHIFT_SPARE_PREFIX) \
                 SCAN_SHIFT_TIME_LIMIT=$(SCAN_SHIFT_TIME_LIMIT) PYTHON=$(PYTHON) \
                 taskset -c $(SCAN_SHIFT_CORES) checks/scan_shift/run.sh $(1) $(2) $(3) $(4) '$(5)' $(6)

# ============================================================================
# Targets
# ============================================================================

.PHONY: scan-shift-lane scan-shift-top scan-shift-bad

scan-shift-lane:
	$(call scan_shift_run,tfb_lane,$(SCAN_SHIFT_DIR)/tfb_lane,clk,4,$(SCAN_SHIFT_LANE_HOLD),$(SCAN_SHIFT_LANE_NETLIST))

scan-shift-top:
	$(call scan_shift_run,tfb_top,$(SCAN_SHIFT_DIR)/tfb_top,core_clk,20,$(SCAN_SHIFT_TOP_HOLD),$(SCAN_SHIFT_LANE_NETLIST) $(SCAN_SHIFT_TOP_NETLIST))

# The lane with the shift input of the middle flop of one chain tied low
# through a new tie cell. The check must fail on that chain and no other,
# in the trace and in the simulation.
scan-shift-bad:
	@mkdir -p $(SCAN_SHIFT_DIR)/bad
	PYTHONDONTWRITEBYTECODE=1 taskset -c $(SCAN_SHIFT_CORES) $(PYTHON) checks/scan_shift/break_chain.py \
	    --netlist $(SCAN_SHIFT_LANE_NETLIST) --top tfb_lane --chain $(SCAN_SHIFT_BAD_CHAIN) \
	    --cells $(SCAN_SHIFT_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	    --out $(SCAN_SHIFT_DIR)/bad/tfb_lane.broken.v
	@if $(call scan_shift_run,tfb_lane,$(SCAN_SHIFT_DIR)/bad/tfb_lane,clk,4,$(SCAN_SHIFT_LANE_HOLD),$(SCAN_SHIFT_DIR)/bad/tfb_lane.broken.v) \
	    > $(SCAN_SHIFT_DIR)/bad/run.log 2>&1; then \
	    cat $(SCAN_SHIFT_DIR)/bad/run.log; echo "FAIL scan-shift-bad: the broken chain passed"; exit 1; \
	fi
	@cat $(SCAN_SHIFT_DIR)/bad/run.log
	@grep -qx 'failed chains, trace: $(SCAN_SHIFT_BAD_CHAIN)' $(SCAN_SHIFT_DIR)/bad/run.log \
	    && grep -qx 'failed chains, simulation: $(SCAN_SHIFT_BAD_CHAIN)' $(SCAN_SHIFT_DIR)/bad/run.log \
	    || { echo "FAIL scan-shift-bad: the failures are not chain $(SCAN_SHIFT_BAD_CHAIN) alone"; exit 1; }
	@echo "PASS scan-shift-bad: the check failed on chain $(SCAN_SHIFT_BAD_CHAIN) alone"
