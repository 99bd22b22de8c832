# ----------------------------------------------------------------------------
# spares.mk
# Spare cells and control-net repair on both routed levels
# ----------------------------------------------------------------------------

# ============================================================================
# Stage
# ============================================================================

# spares_stage: level, start layout, extra inputs. The stage starts from the
# routed database named and writes the level's final views in its folder.
# The coupling table of the start layout names the control nets to buffer.
define spares_stage
$(SPARES_DIR)/coupling_start/$(1)/reports/coupling.tsv: $(2).odb tools/coupling.tcl tools/coupling.mk
	@mkdir -p $(SPARES_DIR)/coupling_start
	$(MAKE) --no-print-directory coupling COUPLING_LEVEL=$(1) COUPLING_LAYOUT=$(2).odb \
	    COUPLING_DIR=$(SPARES_DIR)/coupling_start/$(1) > $(SPARES_DIR)/coupling_start.$(1).log 2>&1 \
	    || { tail -n 20 $(SPARES_DIR)/coupling_start.$(1).log; exit 1; }

$(STAMP_DIR)/spares.$(1): $(2).odb $(2).spef $(3) $(SPARES_DIR)/coupling_start/$(1)/reports/coupling.tsv \
                          flow/spares.tcl flow/control_nets.tcl \
                          flow/$(1)/spares_plan.tcl flow/common.tcl flow/$(1)/setup.tcl tools/pnr.mk FORCE
	@mkdir -p $$(@D)
	@{ echo '$(PNR_THREADS)'; sha256sum $(2).odb $(2).spef $(3) $(SPARES_DIR)/coupling_start/$(1)/reports/coupling.tsv \
	    flow/spares.tcl flow/control_nets.tcl \
	    flow/$(1)/spares_plan.tcl flow/common.tcl flow/$(1)/setup.tcl tools/pnr.mk; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv -f $$@.new $$@; fi

$(SPARES_PHYS)/$(1)/final.odb: $(STAMP_DIR)/spares.$(1)
	@mkdir -p $$(@D)
	$$(call phys_env,$(1)) PHYS_DIR=$(SPARES_PHYS)/$(1) \
	    SPARES_START_DB=$(2).odb SPARES_START_SPEF=$(2).spef \
	    SPARES_COUPLING_TABLE=$(SPARES_DIR)/coupling_start/$(1)/reports/coupling.tsv \
	    $$(PNR_RUN) $(SPARES_PHYS)/$(1)/spares.log flow/spares.tcl > /dev/null \
	    || { tail -n 20 $(SPARES_PHYS)/$(1)/spares.log; exit 1; }

$(SPARES_PHYS)/$(1)/final.def $(SPARES_PHYS)/$(1)/final.v $(SPARES_PHYS)/$(1)/final.spef: $(SPARES_PHYS)/$(1)/final.odb
	@test -f $$@
endef

# ============================================================================
# Lane
# ============================================================================

$(eval $(call spares_stage,tfb_lane,$(PHYS_DIR)/tfb_lane/final,))

$(SPARES_LANE)/final.gds: $(SPARES_LANE)/final.def flow/stream.py
	$(LAYOUT_STREAMER) -rd in_def=$< -rd top=tfb_lane -rd lyt=$(PLATFORM_DIR)/sg13g2.lyt \
	    -rd lefs="$(LANE_LEFS)" -rd gds="$(LANE_GDS)" -rd out=$@ \
	    -rd allow_empty='RM_IHPSG13_2P_BITKIT_16x2_.*' -r flow/stream.py \
	    > $(SPARES_LANE)/stream.log 2>&1 || { tail -n 20 $(SPARES_LANE)/stream.log; exit 1; }

.PHONY: spares-lane

spares-lane: $(SPARES_LANE)/final.gds

# ============================================================================
# Top
# ============================================================================

$(eval $(call spares_stage,tfb_top,$(PHYS_DIR)/tfb_top/final,$(LANE_VIEWS)))

$(SPARES_TOP)/final.gds: $(SPARES_TOP)/final.def $(VIEW_DIR)/tfb_lane/tfb_lane.gds flow/stream.py
	$(LAYOUT_STREAMER) -rd in_def=$< -rd top=tfb_top -rd lyt=$(PLATFORM_DIR)/sg13g2.lyt \
	    -rd lefs="$(TOP_LEFS)" -rd gds="$(TOP_GDS)" -rd out=$@ \
	    -rd allow_empty='RM_IHPSG13_[12]P_BITKIT_16x2_.*' -r flow/stream.py \
	    > $(SPARES_TOP)/stream.log 2>&1 || { tail -n 20 $(SPARES_TOP)/stream.log; exit 1; }

.PHONY: spares-top spares-phys

spares-top: $(SPARES_TOP)/final.gds

spares-phys: spares-lane spares-top

# CI takes both spare stages through detailed routing
PHYS_CI_TARGETS += spares-phys

# ============================================================================
# Coupling on reset, test and gate-enable nets
# ============================================================================

# The sign-off has no crosstalk check, so the coupling report stands in. No
# such net of a finished level may pass the noise bound; the routed top
# before the spare stage, which has nets over it, must fail the same test.
COUPLING_SPARES := $(SPARES_DIR)/coupling

# coupling_clean: level, layout, folder
coupling_clean = $(MAKE) --no-print-directory coupling COUPLING_LEVEL=$(1) COUPLING_LAYOUT=$(2) \
                     COUPLING_DIR=$(3) > $(3).log 2>&1 \
                 && tail -n 1 $(3).log && grep -q '^coupling: 0 of ' $(3).log

.PHONY: coupling-spares coupling-bad noise-thresholds

coupling-spares: $(SPARES_LANE)/final.odb $(SPARES_TOP)/final.odb
	@mkdir -p $(COUPLING_SPARES)
	$(call coupling_clean,tfb_lane,$(SPARES_LANE)/final.odb,$(COUPLING_SPARES)/tfb_lane)
	$(call coupling_clean,tfb_top,$(SPARES_TOP)/final.odb,$(COUPLING_SPARES)/tfb_top)

coupling-bad: $(PHYS_DIR)/tfb_top/final.odb
	@mkdir -p $(COUPLING_SPARES)/bad
	@if $(call coupling_clean,tfb_top,$(PHYS_DIR)/tfb_top/final.odb,$(COUPLING_SPARES)/bad/tfb_top); then \
	    echo "coupling-bad: FAIL, the top before the spare stage passed"; exit 1; \
	fi
	@echo "coupling-bad: PASS, the top before the spare stage failed the bound"

# Switching points of the pins that the control nets drive, which set the
# bound. The simulator runs beside a copy of the kit's start-up file.
NOISE_DIR := $(BUILD)/noise

noise-thresholds: checks/noise/thresholds.cir
	@mkdir -p $(NOISE_DIR)
	cp $(PDK_ROOT)/ihp-sg13g2/libs.tech/ngspice/.spiceinit $(NOISE_DIR)/
	cp checks/noise/thresholds.cir $(NOISE_DIR)/
	cd $(NOISE_DIR) && PDK=ihp-sg13g2 PDK_ROOT=$(PDK_ROOT) ngspice -b thresholds.cir > thresholds.log 2>&1
	@grep -E '^[a-z_0-9]+ *= ' $(NOISE_DIR)/thresholds.log
	@test $$(grep -cE '^[a-z_0-9]+ *= ' $(NOISE_DIR)/thresholds.log) -eq 8 \
	    || { echo "noise-thresholds: a measurement is missing"; exit 1; }

# ============================================================================
# Own checks of the finished levels
# ============================================================================

# The checks read a folder of links to the finished layouts in place of the
# routing stages' folder, and the whole sign-off runs of both levels
SPARES_LAYOUTS  := $(SPARES_DIR)/layouts
SPARES_SIGNOFF  := $(SPARES_DIR)/signoff_runs
SPARES_CHECKS    = $(MAKE) --no-print-directory BUILD=$(abspath $(SPARES_DIR)/checks) \
                   PHYS_DIR=$(abspath $(SPARES_LAYOUTS)) VIEW_DIR=$(abspath $(VIEW_DIR)) \
                   SIGNOFF_DIR=$(abspath $(SPARES_SIGNOFF))

.PHONY: spares-links flat-timing-spares flat-timing-finished scan-shift-lane-spares scan-shift-spares scan-shift-spares-bad \
        idle-power-spares

spares-links:
	@mkdir -p $(SPARES_LAYOUTS) $(SPARES_SIGNOFF)
	ln -sfn $(abspath $(SPARES_LANE)) $(SPARES_LAYOUTS)/tfb_lane
	ln -sfn $(abspath $(SPARES_TOP)) $(SPARES_LAYOUTS)/tfb_top
	ln -sfn $(abspath $(SIGNOFF_DIR)/tfb_lane) $(SPARES_SIGNOFF)/tfb_lane
	ln -sfn $(abspath $(SIGNOFF_DIR)/tfb_top) $(SPARES_SIGNOFF)/tfb_top

flat-timing-spares: spares-links
	$(SPARES_CHECKS) flat-timing-signoff

# The same on the spare stages' own extraction, which CI has
flat-timing-finished: spares-links
	$(SPARES_CHECKS) flat-timing

scan-shift-lane-spares:
	$(MAKE) --no-print-directory scan-shift-lane SCAN_SHIFT_LANE_NETLIST=$(SPARES_LANE)/final.v \
	    SCAN_SHIFT_DIR=$(SPARES_DIR)/scan_shift

# Broken input: the first spare flop of the lane on the lane clock. The
# trace must fail on the spares alone.
scan-shift-spares-bad: $(SPARES_LANE)/final.v
	@mkdir -p $(SPARES_DIR)/scan_shift/bad
	sed '/ sg13g2_sdfrbpq_1 spare_00_sdfrbpq_1_0 (/s/\.CLK([^)]*)/.CLK(clk)/' $< > $(SPARES_DIR)/scan_shift/bad/tfb_lane.v
	@test "$$(diff $< $(SPARES_DIR)/scan_shift/bad/tfb_lane.v | grep -c '^>')" = 1 \
	    || { echo "scan-shift-spares-bad: the edit did not change exactly one line"; exit 1; }
	@if $(MAKE) --no-print-directory scan-shift-lane SCAN_SHIFT_LANE_NETLIST=$(SPARES_DIR)/scan_shift/bad/tfb_lane.v \
	    SCAN_SHIFT_DIR=$(SPARES_DIR)/scan_shift/bad > $(SPARES_DIR)/scan_shift/bad/run.log 2>&1; then \
	    echo "scan-shift-spares-bad: FAIL, the clocked spare passed"; exit 1; \
	fi
	@grep -E '^(PASS|FAIL) (unchained|spares)' $(SPARES_DIR)/scan_shift/bad/run.log
	@grep -q '^FAIL spares: 1 of ' $(SPARES_DIR)/scan_shift/bad/run.log && grep -q '^PASS unchained' $(SPARES_DIR)/scan_shift/bad/run.log \
	    && echo "scan-shift-spares-bad: PASS, the check failed on the clocked spare alone" \
	    || { echo "scan-shift-spares-bad: FAIL, not the spare check alone"; exit 1; }

scan-shift-spares: spares-links
	$(SPARES_CHECKS) scan-shift-top

idle-power-spares: spares-links
	$(SPARES_CHECKS) idle-power

# ============================================================================
# Hand-off views
# ============================================================================

SPARES_VIEW_VARS = PHYS_DIR=$(SPARES_LAYOUTS) SIGNOFF_DIR=$(SPARES_SIGNOFF) \
                   HANDOFF_DIR=$(SPARES_DIR)/views_handoff

.PHONY: views views-check

views: spares-links
	$(MAKE) --no-print-directory $(SPARES_VIEW_VARS) handoff-views

views-check: spares-links
	$(MAKE) --no-print-directory $(SPARES_VIEW_VARS) handoff-views-check

# ============================================================================
# Picture
# ============================================================================

# The Python that carries the layout viewer's module
PYTHON_LAYOUT ?= $(or $(PYTHON_EXE),python3)

.PHONY: spares-image

spares-image: $(SPARES_TOP)/final.def $(SPARES_LANE)/final.def $(LANE_VIEWS)
	$(PYTHON_LAYOUT) flow/spares_picture.py --def $(SPARES_TOP)/final.def \
	    --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	    $(foreach macro,$(TOP_MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(macro).lef) \
	    $(VIEW_DIR)/tfb_lane/tfb_lane.lef --output $(IMAGE_DIR)/tfb_top_spares_placed.png
	$(PYTHON_LAYOUT) flow/spares_picture.py --def $(SPARES_LANE)/final.def \
	    --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	    $(foreach macro,$(LANE_MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(macro).lef) \
	    --output $(IMAGE_DIR)/tfb_lane_spares_placed.png
