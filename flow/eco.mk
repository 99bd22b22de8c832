# ----------------------------------------------------------------------------
# eco.mk
# Release 1.1 functional ECO on the routed top
# ----------------------------------------------------------------------------

# ============================================================================
# Patched copy of the sources
# ============================================================================

ECO_DIR        := $(BUILD)/eco
ECO_SRC        := $(ECO_DIR)/src
ECO_PATCH      := eco/release-1.1.patch
ECO_COPY_FILES := $(shell git ls-files 2>/dev/null)

$(eval $(call stamp_rule,$(STAMP_DIR)/eco.src,$(ECO_PATCH) $(ECO_COPY_FILES),copy))

# The copy holds every committed file, so that the own checks run in it on
# the patched RTL and bench. The sign-off's design file names the copy's
# sources, so its bench and RTL checks read the patched design, and points
# the bench at the copy's cases, which come from the patched model.
ECO_DESIGN     := $(ECO_DIR)/tfb_top.json

$(ECO_DESIGN): $(STAMP_DIR)/eco.src
	rm -rf $(ECO_SRC).new
	mkdir -p $(ECO_SRC).new
	tar -cf - $(ECO_COPY_FILES) | tar -xf - -C $(ECO_SRC).new
	patch -p1 -s -d $(ECO_SRC).new < $(ECO_PATCH)
	cd $(ECO_SRC).new && $(PYTHON) model/gen_cases.py > gen_cases.log
	rm -rf $(ECO_SRC)
	mv $(ECO_SRC).new $(ECO_SRC)
	$(PYTHON) -c 'import json, sys; \
	    design = json.load(open(sys.argv[1])); \
	    prefix = sys.argv[2] + "/"; \
	    design["files"] = [prefix + name for name in design["files"]]; \
	    design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]; \
	    design["bench"]["data"] = [prefix + name for name in design["bench"]["data"]]; \
	    design["bench"]["plusargs"] = [run + " +cases=" + prefix + "tests/cases" for run in design["bench"]["plusargs"]]; \
	    design["spec"] = prefix + design["spec"]; \
	    design["model"] = prefix + design["model"]; \
	    json.dump(design, open(sys.argv[3], "w"), indent=2)' $(ECO_SRC)/designs/tfb_top.json $(ECO_SRC) $@

.PHONY: eco-src

eco-src: $(ECO_DESIGN)

# ============================================================================
# Synthesis of the patched RTL
# ============================================================================

ECO_SYNTH_DIR  := $(ECO_DIR)/synth
ECO_NETLIST    := $(ECO_SYNTH_DIR)/tfb_top/tfb_top.synth.v
ECO_TOP_RTL     = $(addprefix $(ECO_SRC)/,$(filter-out rtl/lane_%,$(TOP_RTL)))

# Synthesis follows the content of the patched RTL, not the copy's date
$(eval $(call stamp_rule,$(STAMP_DIR)/eco.synth,$(ECO_TOP_RTL) $(TOP_SDC) $(LANE_LIB_SLOW) tools/synth.tcl tools/tools.mk,$(SYNTH_VERSION)))
$(STAMP_DIR)/eco.synth: | $(ECO_DESIGN)

$(ECO_NETLIST): $(STAMP_DIR)/eco.synth
	$(MAKE) --no-print-directory SYNTH_DIR=$(ECO_SYNTH_DIR) synth-eco-netlist

.PHONY: synth-eco-netlist

synth-eco-netlist:
	$(call synth_run,tfb_top,$(ECO_TOP_RTL),$(TOP_SDC),$(TOP_MACROS),core_rst_n presetn,,$(LANE_LIB_SLOW))

# ============================================================================
# Patch and layout
# ============================================================================

ECO_PHYS_DIR   := $(ECO_DIR)/phys/tfb_top
ECO_START      := $(PHYS_DIR)/tfb_top/final
ECO_LIBERTY     = $(CELL_LIB_SLOW) $(call sram_lib_slow,$(TOP_MACROS)) $(LANE_LIB_SLOW)

$(ECO_PHYS_DIR)/patch.tcl: $(ECO_NETLIST) $(TOP_NETLIST) $(ECO_START).v flow/eco/eco_diff.py
	@mkdir -p $(@D)
	$(PYTHON) flow/eco/eco_diff.py --old $(TOP_NETLIST) --new $(ECO_NETLIST) --layout $(ECO_START).v \
	    --liberty $(ECO_LIBERTY) --tcl $@ | tee $(ECO_PHYS_DIR)/patch.txt

$(ECO_PHYS_DIR)/final.odb: $(ECO_PHYS_DIR)/patch.tcl $(ECO_START).odb $(ECO_START).spef \
                           flow/tfb_top/eco.tcl flow/common.tcl flow/tfb_top/setup.tcl
	$(call phys_env,tfb_top) PHYS_DIR=$(ECO_PHYS_DIR) ECO_START_DB=$(ECO_START).odb \
	    ECO_START_SPEF=$(ECO_START).spef ECO_PATCH=$(ECO_PHYS_DIR)/patch.tcl \
	    $(PNR_RUN) $(ECO_PHYS_DIR)/eco.log flow/tfb_top/eco.tcl > /dev/null \
	    || { tail -n 20 $(ECO_PHYS_DIR)/eco.log; exit 1; }

$(ECO_PHYS_DIR)/final.def $(ECO_PHYS_DIR)/final.v $(ECO_PHYS_DIR)/final.spef: $(ECO_PHYS_DIR)/final.odb
	@test -f $@

$(ECO_PHYS_DIR)/final.gds: $(ECO_PHYS_DIR)/final.def $(VIEW_DIR)/tfb_lane/tfb_lane.gds flow/stream.py
	$(LAYOUT_STREAMER) -rd in_def=$< -rd top=tfb_top -rd lyt=$(PLATFORM_DIR)/sg13g2.lyt \
	    -rd lefs="$(TOP_LEFS)" -rd gds="$(TOP_GDS)" -rd out=$@ \
	    -rd allow_empty='RM_IHPSG13_[12]P_BITKIT_16x2_.*' -r flow/stream.py \
	    > $(ECO_PHYS_DIR)/stream.log 2>&1 || { tail -n 20 $(ECO_PHYS_DIR)/stream.log; exit 1; }

.PHONY: eco-phys

eco-phys: $(ECO_PHYS_DIR)/final.gds

# CI takes the ECO through detailed routing with the levels it patches
PHYS_CI_TARGETS += eco-phys

# ============================================================================
# Sign-off configuration
# ============================================================================

# The frozen check's exceptions are the cells that the ECO removed
.PHONY: eco-frozen-list eco-frozen-check

eco-frozen-list: $(ECO_PHYS_DIR)/final.odb
	$(PYTHON) flow/eco/frozen_except.py $(ECO_PHYS_DIR)/reports/eco.removed.txt signoff/tfb_top_eco.toml

eco-frozen-check: $(ECO_PHYS_DIR)/final.odb
	$(PYTHON) flow/eco/frozen_except.py --check $(ECO_PHYS_DIR)/reports/eco.removed.txt signoff/tfb_top_eco.toml

# ============================================================================
# Own checks of the ECO top
# ============================================================================

# The checks run in the patched copy, on the 1.0 lane and the ECO top. A
# folder of links stands for the physical and sign-off folders there, and
# the views folder holds copies of the lane's layout and timing views, so
# that the ECO top's hand-off views are written beside them.
ECO_CHECK_DIR  := $(ECO_DIR)/checks
ECO_LAYOUTS    := $(ECO_DIR)/layouts
ECO_SIGNOFF    := $(ECO_DIR)/signoff_runs
ECO_SIGNOFF_OUT = $(SIGNOFF_DIR)/tfb_top_eco
ECO_VIEWS      := $(ECO_DIR)/views
ECO_IN_COPY     = $(MAKE) --no-print-directory -C $(ECO_SRC) BUILD=$(abspath $(ECO_CHECK_DIR)) \
                  PHYS_DIR=$(abspath $(ECO_LAYOUTS)) VIEW_DIR=$(abspath $(ECO_VIEWS)) \
                  SIGNOFF_DIR=$(abspath $(ECO_SIGNOFF))

.PHONY: eco-links flat-timing-eco scan-shift-eco idle-power-eco xcheck-eco latency-eco

eco-links:
	@mkdir -p $(ECO_LAYOUTS) $(ECO_SIGNOFF) $(ECO_VIEWS)
	@if [ -L $(ECO_VIEWS)/tfb_lane ]; then rm -f $(ECO_VIEWS)/tfb_lane; fi
	@mkdir -p $(ECO_VIEWS)/tfb_lane
	@for view in $(LANE_VIEWS) $(VIEW_DIR)/tfb_lane/tfb_lane.gds; do \
	    copy=$(ECO_VIEWS)/tfb_lane/$$(basename $$view); \
	    cmp -s $$view $$copy || cp $$view $$copy || exit 1; \
	done
	ln -sfn $(abspath $(PHYS_DIR)/tfb_lane) $(ECO_LAYOUTS)/tfb_lane
	ln -sfn $(abspath $(ECO_PHYS_DIR)) $(ECO_LAYOUTS)/tfb_top
	ln -sfn $(abspath $(SIGNOFF_DIR)/tfb_lane) $(ECO_SIGNOFF)/tfb_lane
	ln -sfn $(abspath $(ECO_SIGNOFF_OUT)) $(ECO_SIGNOFF)/tfb_top

flat-timing-eco: eco-links $(ECO_DESIGN)
	$(ECO_IN_COPY) flat-timing-signoff

scan-shift-eco: eco-links $(ECO_DESIGN)
	$(ECO_IN_COPY) scan-shift-top

idle-power-eco: eco-links $(ECO_DESIGN)
	$(ECO_IN_COPY) idle-power

xcheck-eco: $(ECO_DESIGN)
	$(ECO_IN_COPY) xcheck

latency-eco: $(ECO_DESIGN)
	$(ECO_IN_COPY) latency

# Hand-off views of the ECO top beside the 1.0 lane's, and their check.
# They run in the project's root, where the sign-off reports' input paths
# resolve, on the folders of links. The patch leaves the constraints and
# flow scripts that the views read unchanged.
ECO_VIEW_VARS   = PHYS_DIR=$(ECO_LAYOUTS) VIEW_DIR=$(ECO_VIEWS) SIGNOFF_DIR=$(ECO_SIGNOFF) \
                  HANDOFF_DIR=$(ECO_DIR)/views_handoff

.PHONY: views-eco views-check-eco

views-eco: eco-links
	$(MAKE) --no-print-directory $(ECO_VIEW_VARS) handoff-views

views-check-eco: eco-links
	$(MAKE) --no-print-directory $(ECO_VIEW_VARS) handoff-views-check

# Equivalence of the patched RTL's synthesis with the RTL, lanes as boxes,
# as for release 1.0. The sign-off's equiv check proves the ECO layout
# against the same RTL's synthesis.
EQUIV_ECO_DIR    := $(ECO_DIR)/equiv
ECO_BOX_SYNTH    := $(ECO_DIR)/synth_box
ECO_BOX_NETLIST  := $(ECO_BOX_SYNTH)/tfb_top/tfb_top.synth.v

ifneq ($(SYNTH_DIR),$(ECO_BOX_SYNTH))
$(ECO_BOX_NETLIST): $(ECO_DESIGN) FORCE
	$(MAKE) --no-print-directory SYNTH_DIR=$(ECO_BOX_SYNTH) STAMP_DIR=$(ECO_BOX_SYNTH)/stamps \
	    SYNTH_LANE_BOX=1 TOP_SYNTH_RTL="$(ECO_TOP_RTL)" synth-top
endif

.PHONY: equiv-eco

equiv-eco: EQUIV_DIR := $(EQUIV_ECO_DIR)
equiv-eco: $(ECO_BOX_NETLIST)
	$(call equiv_run,tfb_top,$(ECO_TOP_RTL),$(ECO_BOX_NETLIST),$(ECO_BOX_SYNTH)/tfb_top/stages,$(TOP_MACROS),tfb_lane,core_clk pclk,)

# ============================================================================
# Picture
# ============================================================================

.PHONY: eco-image

eco-image: $(ECO_PHYS_DIR)/final.def
	$(call phys_env,tfb_top) PHYS_DIR=$(ECO_PHYS_DIR) PHYS_STAGE=final PHYS_IMAGE=$(IMAGE_DIR)/tfb_top_eco_routed.png \
	    QT_QPA_PLATFORM=offscreen $(LAYOUT_VIEWER) flow/image.tcl > $(ECO_PHYS_DIR)/image.log 2>&1 \
	    || { tail -n 20 $(ECO_PHYS_DIR)/image.log; exit 1; }
