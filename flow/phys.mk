# ----------------------------------------------------------------------------
# phys.mk
# Floorplan, grid, scan and placement of both levels
# ----------------------------------------------------------------------------

include tools/pnr.mk

# ============================================================================
# Inputs and folders
# ============================================================================

PHYS_DIR        := $(BUILD)/phys
VIEW_DIR        := $(BUILD)/views
PLATFORM_DIR    ?= $(FLOW_HOME)/platforms/ihp-sg13g2
LAYOUT_VIEWER   ?= openroad -no_init -exit
IMAGE_DIR       := doc/images

phys_netlist_tfb_lane := $(SYNTH_DIR)/tfb_lane/tfb_lane.synth.v
phys_netlist_tfb_top  := $(SYNTH_DIR)/tfb_top/tfb_top.synth.v
phys_sdc_tfb_lane     := constraints/tfb_lane.func.sdc
phys_sdc_tfb_top      := constraints/tfb_top.func.sdc

# The spare stage finishes each level on its routed database
SPARES_DIR      := $(BUILD)/spares
SPARES_PHYS     := $(SPARES_DIR)/phys
SPARES_LANE     := $(SPARES_PHYS)/tfb_lane
SPARES_TOP      := $(SPARES_PHYS)/tfb_top

LANE_VIEWS      := $(VIEW_DIR)/tfb_lane/tfb_lane.lef \
                   $(foreach corner,slow typ fast,$(VIEW_DIR)/tfb_lane/tfb_lane.$(corner).lib)
LANE_PLACED_DEF := $(PHYS_DIR)/tfb_lane/place.def
TOP_PLACED_DEF  := $(PHYS_DIR)/tfb_top/place.def

phys_env = PHYS_LEVEL=$(1) PHYS_DIR=$(PHYS_DIR)/$(1) PHYS_VIEW_DIR=$(VIEW_DIR) \
           PHYS_NETLIST=$(phys_netlist_$(1)) PHYS_SDC=$(phys_sdc_$(1)) \
           PHYS_PLATFORM_DIR=$(PLATFORM_DIR)

# ============================================================================
# Stages
# ============================================================================

# phys_stage: level, stage, inputs. Each stage starts from the database of
# the one before, so only the stages after a change run again.
define phys_stage
$(STAMP_DIR)/phys.$(1).$(2): $(3) FORCE
	@mkdir -p $$(@D)
	@{ echo '$(PNR_THREADS)'; sha256sum $(3) flow/common.tcl flow/$(1)/setup.tcl flow/$(1)/$(2).tcl tools/pnr.mk; } \
	    | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv -f $$@.new $$@; fi

$(PHYS_DIR)/$(1)/$(2).odb: $(STAMP_DIR)/phys.$(1).$(2)
	@mkdir -p $$(@D)
	$$(call phys_env,$(1)) $$(PNR_RUN) $$(@D)/$(2).log flow/$(1)/$(2).tcl > /dev/null \
	    || { tail -n 20 $$(@D)/$(2).log; exit 1; }

$(PHYS_DIR)/$(1)/$(2).def: $(PHYS_DIR)/$(1)/$(2).odb
	@test -f $$@
endef

$(eval $(call phys_stage,tfb_lane,floorplan,$(phys_netlist_tfb_lane) $(phys_sdc_tfb_lane)))
$(eval $(call phys_stage,tfb_lane,pdn,$(PHYS_DIR)/tfb_lane/floorplan.odb))
$(eval $(call phys_stage,tfb_lane,scan,$(PHYS_DIR)/tfb_lane/pdn.odb flow/scan_swap.tcl))
$(eval $(call phys_stage,tfb_lane,place,$(PHYS_DIR)/tfb_lane/scan.odb flow/capture_banks.tcl flow/scan_stitch.tcl))
$(eval $(call phys_stage,tfb_lane,cts,$(PHYS_DIR)/tfb_lane/place.odb constraints/tfb_lane.scan_shift.sdc))
$(eval $(call phys_stage,tfb_lane,route,$(PHYS_DIR)/tfb_lane/cts.odb))
$(eval $(call phys_stage,tfb_lane,final,$(PHYS_DIR)/tfb_lane/route.odb))

$(eval $(call phys_stage,tfb_top,floorplan,$(phys_netlist_tfb_top) $(phys_sdc_tfb_top) $(LANE_VIEWS)))
$(eval $(call phys_stage,tfb_top,pdn,$(PHYS_DIR)/tfb_top/floorplan.odb))
$(eval $(call phys_stage,tfb_top,scan,$(PHYS_DIR)/tfb_top/pdn.odb flow/scan_swap.tcl))
$(eval $(call phys_stage,tfb_top,place,$(PHYS_DIR)/tfb_top/scan.odb flow/capture_banks.tcl flow/scan_stitch.tcl))
$(eval $(call phys_stage,tfb_top,cts,$(PHYS_DIR)/tfb_top/place.odb constraints/tfb_top.scan_shift.sdc))
$(eval $(call phys_stage,tfb_top,route,$(PHYS_DIR)/tfb_top/cts.odb))
$(eval $(call phys_stage,tfb_top,final,$(PHYS_DIR)/tfb_top/route.odb))

# Layout of the lane, with the kit's cell and memory layouts merged in
LAYOUT_STREAMER ?= klayout -zz
LANE_LEFS  = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
             $(foreach macro,$(LANE_MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(macro).lef)
LANE_GDS   = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
             $(foreach macro,$(LANE_MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/$(macro).gds)

$(PHYS_DIR)/tfb_lane/final.gds: $(PHYS_DIR)/tfb_lane/final.def flow/stream.py
	$(LAYOUT_STREAMER) -rd in_def=$< -rd top=tfb_lane -rd lyt=$(PLATFORM_DIR)/sg13g2.lyt \
	    -rd lefs="$(LANE_LEFS)" -rd gds="$(LANE_GDS)" -rd out=$@ \
	    -rd allow_empty='RM_IHPSG13_2P_BITKIT_16x2_.*' -r flow/stream.py \
	    > $(PHYS_DIR)/tfb_lane/stream.log 2>&1 || { tail -n 20 $(PHYS_DIR)/tfb_lane/stream.log; exit 1; }

$(VIEW_DIR)/tfb_lane/tfb_lane.gds: $(SPARES_LANE)/final.gds
	@mkdir -p $(@D)
	cp $< $@

# Layout of the top, the lanes' own layout merged in with the kit's
TOP_LEFS = $(LANE_LEFS) $(foreach macro,$(TOP_MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(macro).lef) \
           $(VIEW_DIR)/tfb_lane/tfb_lane.lef
TOP_GDS  = $(LANE_GDS) $(foreach macro,$(TOP_MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/$(macro).gds) \
           $(VIEW_DIR)/tfb_lane/tfb_lane.gds

$(PHYS_DIR)/tfb_top/final.gds: $(PHYS_DIR)/tfb_top/final.def $(VIEW_DIR)/tfb_lane/tfb_lane.gds flow/stream.py
	$(LAYOUT_STREAMER) -rd in_def=$< -rd top=tfb_top -rd lyt=$(PLATFORM_DIR)/sg13g2.lyt \
	    -rd lefs="$(TOP_LEFS)" -rd gds="$(TOP_GDS)" -rd out=$@ \
	    -rd allow_empty='RM_IHPSG13_[12]P_BITKIT_16x2_.*' -r flow/stream.py \
	    > $(PHYS_DIR)/tfb_top/stream.log 2>&1 || { tail -n 20 $(PHYS_DIR)/tfb_top/stream.log; exit 1; }

# Lane abstract and timing views of the finished lane, read by the top's
# floorplan and synthesis
LANE_VIEW_INPUTS := $(SPARES_LANE)/final.odb flow/common.tcl flow/tfb_lane/abstract.tcl \
                    constraints/tfb_lane.func.sdc tools/pnr.mk

$(STAMP_DIR)/views.tfb_lane: $(LANE_VIEW_INPUTS) FORCE
	@mkdir -p $(@D)
	@{ echo '$(PNR_THREADS)'; sha256sum $(LANE_VIEW_INPUTS); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

$(LANE_VIEWS) &: $(STAMP_DIR)/views.tfb_lane
	@for corner in slow typ fast; do \
	    $(call phys_env,tfb_lane) PHYS_DIR=$(SPARES_LANE) PHYS_CORNER=$$corner \
	        $(PNR_RUN) $(PHYS_DIR)/tfb_lane/abstract.$$corner.log flow/tfb_lane/abstract.tcl > /dev/null \
	        || { tail -n 20 $(PHYS_DIR)/tfb_lane/abstract.$$corner.log; exit 1; }; \
	done

# ============================================================================
# Pictures
# ============================================================================

# phys_image: level, stage, picture
define phys_image
	$(call phys_env,$(1)) PHYS_STAGE=$(2) PHYS_IMAGE=$(3) QT_QPA_PLATFORM=offscreen \
	    $(LAYOUT_VIEWER) flow/image.tcl > $(PHYS_DIR)/$(1)/image.log 2>&1 \
	    || { tail -n 20 $(PHYS_DIR)/$(1)/image.log; exit 1; }
endef

# ============================================================================
# Targets
# ============================================================================

.PHONY: phys-lane phys-top phys phys-images

phys-lane: $(LANE_PLACED_DEF) $(SPARES_LANE)/final.gds $(LANE_VIEWS) $(VIEW_DIR)/tfb_lane/tfb_lane.gds

phys-top: $(TOP_PLACED_DEF) $(SPARES_TOP)/final.gds

phys: phys-lane phys-top

phys-images: $(LANE_PLACED_DEF) $(TOP_PLACED_DEF) $(LANE_VIEWS) $(PHYS_DIR)/tfb_lane/final.def \
             $(PHYS_DIR)/tfb_top/final.def
	$(call phys_image,tfb_lane,place,$(IMAGE_DIR)/tfb_lane_placed.png)
	$(call phys_image,tfb_lane,final,$(IMAGE_DIR)/tfb_lane_routed.png)
	$(call phys_image,tfb_top,place,$(IMAGE_DIR)/tfb_top_placed.png)
	$(call phys_image,tfb_top,final,$(IMAGE_DIR)/tfb_top_routed.png)

PHYS_CI_TARGETS ?= phys-lane phys-top

# ============================================================================
# Flat timing
# ============================================================================

# Both levels' final netlists, each lane's parasitics by its instance path.
# CORNER in a parasitics path stands for the session's Liberty corner name.
FLAT_DIR       ?= $(BUILD)/flat
FLAT_LANE_SPEF ?= $(PHYS_DIR)/tfb_lane/final.spef
FLAT_TOP_SPEF  ?= $(PHYS_DIR)/tfb_top/final.spef
FLAT_RUNS      ?= func.slow func.fast scan_shift.slow scan_shift.fast
SIGNOFF_DIR    ?= $(BUILD)/signoff

.PHONY: flat-timing flat-timing-signoff flat-timing-bad

# The same sessions on the extraction of the whole sign-off runs, which
# has a maximum and a minimum RC corner
flat-timing-signoff:
	$(MAKE) --no-print-directory flat-timing FLAT_DIR=$(BUILD)/flat_signoff \
	    FLAT_LANE_SPEF=$(SIGNOFF_DIR)/tfb_lane/parasitics/CORNER.spef \
	    FLAT_TOP_SPEF=$(SIGNOFF_DIR)/tfb_top/parasitics/CORNER.spef

flat-timing: flow/flat_timing.tcl
	@for layout in $(PHYS_DIR)/tfb_lane/final $(PHYS_DIR)/tfb_top/final; do \
	    test -f $$layout.v || { echo "$$layout.v is missing"; exit 1; }; \
	done
	@mkdir -p $(FLAT_DIR)
	@failed=0; for run in $(FLAT_RUNS); do \
	    corner=$$(case $${run#*.} in slow) echo slow_1p08V_125C;; fast) echo fast_1p32V_m40C;; esac); \
	    FLAT_MODE=$${run%.*} FLAT_CORNER=$${run#*.} FLAT_REPORT_DIR=$(FLAT_DIR)/$$run \
	    FLAT_LANE_LAYOUT=$(PHYS_DIR)/tfb_lane/final FLAT_TOP_LAYOUT=$(PHYS_DIR)/tfb_top/final \
	    FLAT_LANE_SPEF=$(subst CORNER,$$corner,$(FLAT_LANE_SPEF)) \
	    FLAT_TOP_SPEF=$(subst CORNER,$$corner,$(FLAT_TOP_SPEF)) \
	        $(FLAT_RUN) $(FLAT_DIR)/$$run.log flow/flat_timing.tcl > /dev/null \
	        || { tail -n 20 $(FLAT_DIR)/$$run.log; failed=1; continue; }; \
	    tail -n 1 $(FLAT_DIR)/$$run/summary.txt; \
	    grep -q "PASS$$" $(FLAT_DIR)/$$run/summary.txt || failed=1; \
	done; exit $$failed

# Broken input: the arm buffer of lane 0 swapped for a delay cell in
# a copy of the top's netlist, which delays that lane's clock pin. The slow
# functional session must then fail on the lane pin spread.
flat-timing-bad:
	@mkdir -p $(FLAT_DIR)/bad
	sed 's/^ sg13g2_buf_16 clock_arm_u_lane0 (/ sg13g2_dlygate4sd3_1 clock_arm_u_lane0 (/' \
	    $(PHYS_DIR)/tfb_top/final.v > $(FLAT_DIR)/bad/final.v
	@test "$$(diff $(PHYS_DIR)/tfb_top/final.v $(FLAT_DIR)/bad/final.v | grep -c '^>')" = 1 \
	    || { echo "flat-timing-bad: the edit did not change exactly one line"; exit 1; }
	@FLAT_MODE=func FLAT_CORNER=slow FLAT_REPORT_DIR=$(FLAT_DIR)/bad/func.slow \
	    FLAT_LANE_LAYOUT=$(PHYS_DIR)/tfb_lane/final FLAT_TOP_LAYOUT=$(FLAT_DIR)/bad/final \
	    FLAT_LANE_SPEF=$(FLAT_LANE_SPEF) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
	    $(FLAT_RUN) $(FLAT_DIR)/bad/func.slow.log flow/flat_timing.tcl > /dev/null \
	    || { tail -n 20 $(FLAT_DIR)/bad/func.slow.log; exit 1; }
	@grep -E 'lane clock pin spread|FLAT' $(FLAT_DIR)/bad/func.slow/summary.txt
	@grep -q 'FAIL:.*lane clock pin spread' $(FLAT_DIR)/bad/func.slow/summary.txt \
	    && echo "flat-timing-bad: PASS, the check failed on the broken input" \
	    || { echo "flat-timing-bad: FAIL, no lane pin spread failure"; exit 1; }
