# ----------------------------------------------------------------------------
# spares.mk
# Release 1.2 spare cells at both levels
# ----------------------------------------------------------------------------

# ============================================================================
# Folders
# ============================================================================

SPARES_DIR       := $(BUILD)/spares
SPARES_PHYS      := $(SPARES_DIR)/phys
SPARES_VIEWS     := $(SPARES_DIR)/views
SPARES_LANE      := $(SPARES_PHYS)/tfb_lane
SPARES_TOP       := $(SPARES_PHYS)/tfb_top
SPARES_LANE_VIEW := $(SPARES_VIEWS)/tfb_lane/tfb_lane

# spares_stage: level, start layout, extra inputs. The stage starts from the
# routed database named and writes the level's final views in its folder.
define spares_stage
$(STAMP_DIR)/spares.$(1): $(2).odb $(2).spef $(3) flow/spares.tcl flow/control_nets.tcl \
                          flow/$(1)/spares_plan.tcl flow/common.tcl flow/$(1)/setup.tcl tools/pnr.mk FORCE
	@mkdir -p $$(@D)
	@{ echo '$(PNR_THREADS)'; sha256sum $(2).odb $(2).spef $(3) flow/spares.tcl flow/control_nets.tcl \
	    flow/$(1)/spares_plan.tcl flow/common.tcl flow/$(1)/setup.tcl tools/pnr.mk; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv -f $$@.new $$@; fi

$(SPARES_PHYS)/$(1)/final.odb: $(STAMP_DIR)/spares.$(1)
	@mkdir -p $$(@D)
	$$(call phys_env,$(1)) PHYS_DIR=$(SPARES_PHYS)/$(1) PHYS_VIEW_DIR=$(SPARES_VIEWS) \
	    SPARES_START_DB=$(2).odb SPARES_START_SPEF=$(2).spef \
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

# Views of the 1.2 lane for the 1.2 top, one corner a session
SPARES_LANE_VIEWS := $(SPARES_LANE_VIEW).lef $(foreach corner,slow typ fast,$(SPARES_LANE_VIEW).$(corner).lib)
SPARES_VIEW_INPUTS = $(SPARES_LANE)/final.odb flow/common.tcl flow/tfb_lane/abstract.tcl \
                     constraints/tfb_lane.func.sdc tools/pnr.mk

$(STAMP_DIR)/spares.views.tfb_lane: $(SPARES_VIEW_INPUTS) FORCE
	@mkdir -p $(@D)
	@{ echo '$(PNR_THREADS)'; sha256sum $(SPARES_VIEW_INPUTS); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

# A make of the views in the 1.2 folder has these rules from phys.mk already
ifneq ($(VIEW_DIR),$(SPARES_VIEWS))
# The 1.1 top was routed around the 1.0 lane's abstract, which its database
# holds, so the 1.2 lane's must be the same but for its first line
$(SPARES_LANE_VIEWS) &: $(STAMP_DIR)/spares.views.tfb_lane
	@for corner in slow typ fast; do \
	    $(call phys_env,tfb_lane) PHYS_DIR=$(SPARES_LANE) PHYS_VIEW_DIR=$(SPARES_VIEWS) PHYS_CORNER=$$corner \
	        $(PNR_RUN) $(SPARES_LANE)/abstract.$$corner.log flow/tfb_lane/abstract.tcl > /dev/null \
	        || { tail -n 20 $(SPARES_LANE)/abstract.$$corner.log; exit 1; }; \
	done
	@diff <(tail -n +2 $(VIEW_DIR)/tfb_lane/tfb_lane.lef) <(tail -n +2 $(SPARES_LANE_VIEW).lef) \
	    > $(SPARES_LANE)/abstract.diff \
	    || { echo "the 1.2 lane's abstract differs from release 1.0's"; head -n 20 $(SPARES_LANE)/abstract.diff; \
	         rm -f $(SPARES_LANE_VIEW).lef; exit 1; }

$(SPARES_LANE_VIEW).gds: $(SPARES_LANE)/final.gds
	@mkdir -p $(@D)
	cp $< $@
endif

.PHONY: spares-lane

spares-lane: $(SPARES_LANE)/final.gds $(SPARES_LANE_VIEWS) $(SPARES_LANE_VIEW).gds

# ============================================================================
# Top
# ============================================================================

# The release 1.1 top with the 1.2 lane's views
$(eval $(call spares_stage,tfb_top,$(ECO_PHYS_DIR)/final,$(SPARES_LANE_VIEWS)))

SPARES_TOP_LEFS = $(filter-out $(VIEW_DIR)/tfb_lane/tfb_lane.lef,$(TOP_LEFS)) $(SPARES_LANE_VIEW).lef
SPARES_TOP_GDS  = $(filter-out $(VIEW_DIR)/tfb_lane/tfb_lane.gds,$(TOP_GDS)) $(SPARES_LANE_VIEW).gds

$(SPARES_TOP)/final.gds: $(SPARES_TOP)/final.def $(SPARES_LANE_VIEW).gds flow/stream.py
	$(LAYOUT_STREAMER) -rd in_def=$< -rd top=tfb_top -rd lyt=$(PLATFORM_DIR)/sg13g2.lyt \
	    -rd lefs="$(SPARES_TOP_LEFS)" -rd gds="$(SPARES_TOP_GDS)" -rd out=$@ \
	    -rd allow_empty='RM_IHPSG13_[12]P_BITKIT_16x2_.*' -r flow/stream.py \
	    > $(SPARES_TOP)/stream.log 2>&1 || { tail -n 20 $(SPARES_TOP)/stream.log; exit 1; }

.PHONY: spares-top spares-phys

spares-top: $(SPARES_TOP)/final.gds

spares-phys: spares-lane spares-top

# CI takes both spare stages through detailed routing
PHYS_CI_TARGETS += spares-phys

# ============================================================================
# Sign-off
# ============================================================================

.PHONY: signoff-lane-spares signoff-top-spares drc-extra-spares

signoff-lane-spares:
	$(SIGNOFF) run signoff/tfb_lane_spares.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-top-spares:
	$(SIGNOFF) run signoff/tfb_top_spares.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# The kit's extra DRC rules, which a release run of either level leaves
# out. The lane's own runs take them without a release flag; the top's
# configuration turns them on through its decks variable.
DRC_EXTRA_SPARES := $(BUILD)/drc_extra_spares

drc-extra-spares:
	$(SIGNOFF) run signoff/tfb_lane_spares.toml -j $(SIGNOFF_JOBS) --only drc --out $(DRC_EXTRA_SPARES)/tfb_lane
	$(SIGNOFF) run signoff/tfb_top_spares.toml -j $(SIGNOFF_JOBS) -D decks=extra --only drc --out $(DRC_EXTRA_SPARES)/tfb_top

# ============================================================================
# Coupling on reset, test and gate-enable nets
# ============================================================================

# The sign-off has no crosstalk check, so the coupling report stands in. No
# such net of a 1.2 level may pass the noise bound; the 1.1 top, with 13
# nets over it, must fail the same test.
COUPLING_SPARES := $(SPARES_DIR)/coupling

# coupling_clean: level, layout, folder
coupling_clean = $(MAKE) --no-print-directory coupling COUPLING_LEVEL=$(1) COUPLING_LAYOUT=$(2) \
                     COUPLING_DIR=$(3) VIEW_DIR=$(SPARES_VIEWS) > $(3).log 2>&1 \
                 && tail -n 1 $(3).log && grep -q '^coupling: 0 of ' $(3).log

.PHONY: coupling-spares coupling-bad noise-thresholds

coupling-spares: $(SPARES_LANE)/final.odb $(SPARES_TOP)/final.odb
	@mkdir -p $(COUPLING_SPARES)
	$(call coupling_clean,tfb_lane,$(SPARES_LANE)/final.odb,$(COUPLING_SPARES)/tfb_lane)
	$(call coupling_clean,tfb_top,$(SPARES_TOP)/final.odb,$(COUPLING_SPARES)/tfb_top)

coupling-bad: $(ECO_PHYS_DIR)/final.odb
	@mkdir -p $(COUPLING_SPARES)/bad
	@if $(call coupling_clean,tfb_top,$(ECO_PHYS_DIR)/final.odb,$(COUPLING_SPARES)/bad/tfb_top); then \
	    echo "coupling-bad: FAIL, the 1.1 top passed"; exit 1; \
	fi
	@echo "coupling-bad: PASS, the 1.1 top failed the bound"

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
# Own checks of the 1.2 top
# ============================================================================

# The checks run in the patched copy of release 1.1, whose RTL the spares
# leave unchanged, on folders of links to the 1.2 layouts and sign-off runs.
# The 1.2 lane's views are the spare stage's own, so the top's hand-off
# views are written beside them.
SPARES_LAYOUTS  := $(SPARES_DIR)/layouts
SPARES_SIGNOFF  := $(SPARES_DIR)/signoff_runs
SPARES_IN_COPY   = $(MAKE) --no-print-directory -C $(ECO_SRC) BUILD=$(abspath $(SPARES_DIR)/checks) \
                   PHYS_DIR=$(abspath $(SPARES_LAYOUTS)) VIEW_DIR=$(abspath $(SPARES_VIEWS)) \
                   SIGNOFF_DIR=$(abspath $(SPARES_SIGNOFF))

.PHONY: spares-links flat-timing-spares scan-shift-lane-spares scan-shift-spares scan-shift-spares-bad \
        idle-power-spares

spares-links:
	@mkdir -p $(SPARES_LAYOUTS) $(SPARES_SIGNOFF)
	ln -sfn $(abspath $(SPARES_LANE)) $(SPARES_LAYOUTS)/tfb_lane
	ln -sfn $(abspath $(SPARES_TOP)) $(SPARES_LAYOUTS)/tfb_top
	ln -sfn $(abspath $(SIGNOFF_DIR)/tfb_lane_spares) $(SPARES_SIGNOFF)/tfb_lane
	ln -sfn $(abspath $(SIGNOFF_DIR)/tfb_top_spares) $(SPARES_SIGNOFF)/tfb_top

flat-timing-spares: spares-links $(ECO_DESIGN)
	$(SPARES_IN_COPY) flat-timing-signoff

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

scan-shift-spares: spares-links $(ECO_DESIGN)
	$(SPARES_IN_COPY) scan-shift-top

idle-power-spares: spares-links $(ECO_DESIGN)
	$(SPARES_IN_COPY) idle-power

# ============================================================================
# Hand-off views
# ============================================================================

SPARES_VIEW_VARS = PHYS_DIR=$(SPARES_LAYOUTS) VIEW_DIR=$(SPARES_VIEWS) SIGNOFF_DIR=$(SPARES_SIGNOFF) \
                   HANDOFF_DIR=$(SPARES_DIR)/views_handoff

.PHONY: views-spares views-check-spares views views-check views-1.0 views-check-1.0

views-spares: spares-links
	$(MAKE) --no-print-directory $(SPARES_VIEW_VARS) handoff-views

views-check-spares: spares-links
	$(MAKE) --no-print-directory $(SPARES_VIEW_VARS) handoff-views-check

# The shipped release by default; the earlier ones by name
views: views-spares

views-check: views-check-spares

views-1.0:
	$(MAKE) --no-print-directory handoff-views

views-check-1.0:
	$(MAKE) --no-print-directory handoff-views-check

# ============================================================================
# Picture
# ============================================================================

# The Python that carries the layout viewer's module
PYTHON_LAYOUT ?= $(or $(PYTHON_EXE),python3)

.PHONY: spares-image

spares-image: $(SPARES_TOP)/final.def $(SPARES_LANE)/final.def $(SPARES_LANE_VIEW).lef
	$(PYTHON_LAYOUT) flow/spares_picture.py --def $(SPARES_TOP)/final.def \
	    --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	    $(foreach macro,$(TOP_MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(macro).lef) \
	    $(SPARES_LANE_VIEW).lef --output $(IMAGE_DIR)/tfb_top_spares_placed.png
	$(PYTHON_LAYOUT) flow/spares_picture.py --def $(SPARES_LANE)/final.def \
	    --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	    $(foreach macro,$(LANE_MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(macro).lef) \
	    --output $(IMAGE_DIR)/tfb_lane_spares_placed.png
