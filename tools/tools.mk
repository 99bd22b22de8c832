# ----------------------------------------------------------------------------
# tools.mk
# Commands of the synthesis, layout, simulation and equivalence tools
# ----------------------------------------------------------------------------

# ============================================================================
# Tools and threads
# ============================================================================

SYNTH          := gatesyn
PNR            := laypnr
SIM            := poppy
EQUIV          := eqcheck

SYNTH_THREADS  ?= 4
PNR_THREADS    ?= 8
EQUIV_THREADS  ?= 4

# Versions go into the stage stamps, so that a new tool redoes its stages
SYNTH_VERSION  := $(shell $(SYNTH) --version 2>/dev/null)
PNR_VERSION    := $(shell $(PNR) -version 2>/dev/null | head -n 1)
EQUIV_VERSION  := $(shell $(EQUIV) --version 2>/dev/null)

comma          := ,
empty          :=
space          := $(empty) $(empty)

# ============================================================================
# Kit views for synthesis and equivalence
# ============================================================================

KIT_REF        := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_LIB_SLOW  := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_LIB_DIR   := $(KIT_REF)/sg13g2_sram/lib

# sram_lib_slow: macro names -> their slow Liberty files
sram_lib_slow   = $(foreach macro,$(1),$(SRAM_LIB_DIR)/$(macro)_slow_1p08V_125C.lib)

# ============================================================================
# Synthesis
# ============================================================================

# The top is built at high effort, which maps the RLS datapath into about
# 1,800 fewer cells than the default and keeps it within the sign-off size
# bar of 48,000 cells. The lane keeps the default.
SYNTH_EFFORT_tfb_lane := medium
SYNTH_EFFORT_tfb_top  := high

# synth_run: level, RTL files, SDC, macro names, reset ports, black boxes,
# extra Liberty files (timing views of hardened blocks)
define synth_run
	@mkdir -p $(SYNTH_DIR)/$(1)
	@rm -f $(SYNTH_DIR)/$(1)/$(1).synth.v $(SYNTH_DIR)/$(1)/$(1).counts.txt
	@rm -rf $(SYNTH_DIR)/$(1)/stages
	$(SYNTH) tools/synth.tcl top $(1) out $(SYNTH_DIR)/$(1) sdc $(3) \
	    threads $(SYNTH_THREADS) effort $(SYNTH_EFFORT_$(1)) \
	    $(foreach file,$(2),rtl $(file)) \
	    $(foreach file,$(call sram_lib_slow,$(4)) $(7),lib $(file)) \
	    $(foreach port,$(5),reset $(port)) \
	    $(foreach module,$(6),blackbox $(module)) \
	    > $(SYNTH_DIR)/$(1)/$(1).synth.log 2>&1 \
	    || { grep -E 'ERROR' $(SYNTH_DIR)/$(1)/$(1).synth.log; exit 1; }
	@grep -E 'FLOW-04[0-2]' $(SYNTH_DIR)/$(1)/$(1).synth.log | cut -c 1-200
endef

# ============================================================================
# Equivalence of a netlist with the RTL
# ============================================================================

# The checker refuses paths through links and inputs in its own folder, so
# it runs in the real folder with its inputs one level down.

# The control rule stays off. Registers that reset to 1 are held inverted in
# flops with a clear, because the kit bars its only flop with a set, and the
# rule then finds no partner for their clear. With two clocks it would also
# stop at every crossing. Glitches on clocks and resets go unchecked here.

# Wall budget of one proof, in seconds
EQUIV_BUDGET_S ?= 1200

# equiv_run: level, RTL files, netlist, stages folder, macro names,
# black boxes, clocks, held inputs (NAME:VALUE)
define equiv_run
	@rm -rf $(EQUIV_DIR)/$(1)
	@mkdir -p $(EQUIV_DIR)/$(1)/in
	cp $(3) $(EQUIV_DIR)/$(1)/in/netlist.v
	cp -r $(4) $(EQUIV_DIR)/$(1)/in/stages
	$(SYNTH) ref --top $(1) --lib $(CELL_LIB_SLOW) \
	    $(foreach file,$(call sram_lib_slow,$(5)),--lib $(file)) \
	    $(foreach module,$(6),--blackbox $(module)) \
	    --ignore-assertions --findings $(EQUIV_DIR)/$(1)/in/reference.findings \
	    -o $(EQUIV_DIR)/$(1)/in/reference.v $(2) \
	    > $(EQUIV_DIR)/$(1)/reference.log 2>&1 \
	    || { grep -E 'ERROR' $(EQUIV_DIR)/$(1)/reference.log; exit 1; }
	@{ \
	  echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: $(1)"; \
	  echo "verilog_design2_top: $(1)"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(CELL_LIB_SLOW) $(call sram_lib_slow,$(5))))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(subst $(space),$(comma) ,$(strip $(7)))]"; \
	  echo "control_rule: off"; \
	  $(if $(8),echo "constants: {$(subst :,: ,$(subst $(space),$(comma) ,$(strip $(8))))}";) \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(EQUIV_THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_BUDGET_S)"; \
	  echo "report_json: equiv.json"; \
	  echo "log_file: equiv.log"; \
	} > $(EQUIV_DIR)/$(1)/job.yaml
	cd $$(realpath $(EQUIV_DIR)/$(1)) && $(EQUIV) --config job.yaml > run.log 2>&1; \
	    status=$$?; tail -n 5 run.log; exit $$status
endef


# ============================================================================
# Presence of the tools
# ============================================================================

tools-check:
	@for tool in $(SYNTH) $(PNR) $(SIM) $(EQUIV); do \
	    command -v $$tool > /dev/null || { echo "FAIL prerequisites: $$tool is not installed"; exit 1; }; \
	done
.PHONY: tools-check
