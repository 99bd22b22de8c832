# ----------------------------------------------------------------------------
# views.mk
# Hand-off views of both levels and their timing check
# ----------------------------------------------------------------------------

include tools/views.mk

# ============================================================================
# Inputs and folders
# ============================================================================

HANDOFF_DIR      := $(BUILD)/views_handoff
HANDOFF_STAMPS   := $(HANDOFF_DIR)/stamps
HANDOFF_MODES    := func scan_shift
HANDOFF_CORNERS  := slow typ fast
HANDOFF_MANIFEST := $(VIEW_DIR)/MANIFEST
HANDOFF_TIMER    ?= openroad -no_splash -no_init -threads $(VIEW_THREADS) -exit
HANDOFF_STA      ?= sta -no_splash -threads $(VIEW_THREADS) -exit

# Extraction corner of each Liberty corner
handoff_rc_slow   := slow_1p08V_125C
handoff_rc_typ    := typ_1p20V_25C
handoff_rc_fast   := fast_1p32V_m40C

handoff_spefs = $(foreach corner,$(HANDOFF_CORNERS),$(SIGNOFF_DIR)/$(1)/parasitics/$(handoff_rc_$(corner)).spef)
handoff_sdcs  = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(VIEW_DIR)/$(1)/$(1).$(mode).$(corner).sdc))

# Late and early timing view of the top, by mode and corner
handoff_model = $(VIEW_DIR)/tfb_top/tfb_top.$(if $(filter func,$(1)),,$(1).)$(2)
TOP_MODELS    := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
                   $(call handoff_model,$(mode),$(corner)).lib $(call handoff_model,$(mode),$(corner)).early.lib))
TOP_LEF       := $(VIEW_DIR)/tfb_top/tfb_top.lef

# Copies of the routed layout, netlist and extraction
handoff_copies = $(VIEW_DIR)/$(1)/$(1).v \
                 $(foreach corner,$(HANDOFF_CORNERS),$(VIEW_DIR)/$(1)/$(1).$(corner).spef) \
                 $(if $(filter tfb_top,$(1)),$(VIEW_DIR)/tfb_top/tfb_top.gds)

# ============================================================================
# Content stamps
# ============================================================================

# The views never list the layout or sign-off files as prerequisites,
# whose own rules would start the layout flow. Each stamp holds the hash of
# its inputs instead, and a missing input stops the build.

# handoff_stamp: stamp file, input files, text
define handoff_stamp
$(1): FORCE | views-inputs
	@mkdir -p $$(@D)
	@{ echo '$(3)'; sha256sum $(2); } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv -f $$@.new $$@; fi
endef

# Both sign-off runs must have judged the layout and lane views at hand
.PHONY: views-inputs
views-inputs:
	@$(PYTHON) flow/views_manifest.py check --signoff $(SIGNOFF_DIR)/tfb_lane $(SIGNOFF_DIR)/tfb_top

# ============================================================================
# Hand-off SDC
# ============================================================================

# One sign-off session a mode and corner, which also records the top's
# port slack for the model check. handoff_sdc_rule: level
define handoff_sdc_rule
$(eval $(call handoff_stamp,$(HANDOFF_STAMPS)/sdc.$(1),\
    $(SIGNOFF_DIR)/$(1)/layout/final.odb $(call handoff_spefs,$(1)) $(LANE_VIEWS) \
    $(foreach mode,$(HANDOFF_MODES),constraints/$(1).$(mode).sdc) flow/common.tcl flow/$(1)/setup.tcl \
    flow/views_sdc.tcl flow/views_groups.tcl,))

$(call handoff_sdcs,$(1)) &: $(HANDOFF_STAMPS)/sdc.$(1)
	@mkdir -p $(VIEW_DIR)/$(1) $(HANDOFF_DIR)/$(1)
	@for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	    run=$$$$mode.$$$$corner; \
	    case $$$$corner in slow) rc=$(handoff_rc_slow);; typ) rc=$(handoff_rc_typ);; fast) rc=$(handoff_rc_fast);; esac; \
	    $$(call phys_env,$(1)) PHYS_SDC=constraints/$(1).$$$$mode.sdc VIEW_MODE=$$$$mode VIEW_CORNER=$$$$corner \
	    VIEW_ODB=$(SIGNOFF_DIR)/$(1)/layout/final.odb VIEW_SPEF=$(SIGNOFF_DIR)/$(1)/parasitics/$$$$rc.spef \
	    VIEW_RAW_SDC=$(HANDOFF_DIR)/$(1)/$$$$run.raw.sdc VIEW_OUT_SDC=$(VIEW_DIR)/$(1)/$(1).$$$$run.sdc \
	    $(if $(filter tfb_top,$(1)),VIEW_GROUP_SLACK=$(HANDOFF_DIR)/$(1)/signoff.$$$$run.tsv) \
	        $(HANDOFF_TIMER) flow/views_sdc.tcl > $(HANDOFF_DIR)/$(1)/sdc.$$$$run.log 2>&1 \
	        || { tail -n 20 $(HANDOFF_DIR)/$(1)/sdc.$$$$run.log; exit 1; }; \
	    echo "$(VIEW_DIR)/$(1)/$(1).$$$$run.sdc"; \
	done; done
	@! grep -lE '^\s*(source|proc)\b|\$$$$|at_mean_arrival|mean_clock_arrival|reference_pin' $(call handoff_sdcs,$(1)) \
	    || { echo "a hand-off SDC is not plain"; exit 1; }
endef

$(foreach level,tfb_lane tfb_top,$(eval $(call handoff_sdc_rule,$(level))))

# ============================================================================
# Top abstract and timing models
# ============================================================================

TOP_MODEL_INPUTS := $(PHYS_DIR)/tfb_top/final.odb $(call handoff_spefs,tfb_top) $(call handoff_sdcs,tfb_top) \
                    $(LANE_VIEWS) flow/common.tcl flow/tfb_top/setup.tcl flow/views_abstract.tcl \
                    flow/views_credit.py tools/views.mk

$(eval $(call handoff_stamp,$(HANDOFF_STAMPS)/model.tfb_top,$(TOP_MODEL_INPUTS),$(PNR_VERSION) $(VIEW_THREADS)))

# One corner and mode a session, since a model written with several
# corners loaded takes the slow delays into the fast view. The first views
# carry the credits of the layout session; they are then timed in a
# wrapper, and the final views move each input onto the layout's slack
# behind the SDC's driving cell.
$(TOP_LEF) $(TOP_MODELS) &: $(HANDOFF_STAMPS)/model.tfb_top $(call handoff_sdcs,tfb_top)
	@mkdir -p $(VIEW_DIR)/tfb_top $(HANDOFF_DIR)/tfb_top
	@for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	    run=$$mode.$$corner; \
	    name=tfb_top.$$( [ $$mode = func ] || echo $$mode. )$$corner; \
	    work=$(HANDOFF_DIR)/tfb_top; \
	    case $$corner in slow) rc=$(handoff_rc_slow);; typ) rc=$(handoff_rc_typ);; fast) rc=$(handoff_rc_fast);; esac; \
	    lef=$$( [ $$run = func.slow ] && echo $(TOP_LEF) ); \
	    $(call phys_env,tfb_top) PHYS_SDC=$(VIEW_DIR)/tfb_top/tfb_top.$$run.sdc PHYS_CORNER=$$corner \
	    VIEW_MODE=$$mode VIEW_WORK_DIR=$$work VIEW_LEF=$$lef VIEW_SPEF=$(SIGNOFF_DIR)/tfb_top/parasitics/$$rc.spef \
	    VIEW_MODEL=$$work/$$name.lib VIEW_CREDITS=$$work/credits.$$run.tsv VIEW_BOUNDARY=$$work/layout.$$run.tsv \
	        $(VIEW_RUN) $$work/model.$$run.log flow/views_abstract.tcl > /dev/null \
	        || { tail -n 20 $$work/model.$$run.log; exit 1; }; \
	    $(PYTHON) flow/views_credit.py $$work/$$name.lib $$work/credits.$$run.tsv \
	        $$work/$$name.first.lib $$work/$$name.first.early.lib > /dev/null || exit 1; \
	    $(PYTHON) flow/views_wrapper.py $$work/$$name.first.lib tfb_top tfb_chip $$work/tfb_chip.$$run.v || exit 1; \
	    VIEW_CELL_LIB=$(PLATFORM_DIR)/lib/sg13g2_stdcell_$$rc.lib VIEW_LATE=$$work/$$name.first.lib \
	    VIEW_EARLY=$$work/$$name.first.early.lib VIEW_WRAPPER=$$work/tfb_chip.$$run.v VIEW_WRAPPER_TOP=tfb_chip \
	    VIEW_SDC=$(VIEW_DIR)/tfb_top/tfb_top.$$run.sdc VIEW_PORT_SLACK=$$work/ports.$$run.tsv \
	        $(HANDOFF_STA) flow/views_model.tcl > $$work/ports.$$run.log 2>&1 \
	        || { tail -n 20 $$work/ports.$$run.log; exit 1; }; \
	    $(PYTHON) flow/views_credit.py $$work/$$name.lib $$work/credits.$$run.tsv \
	        $(VIEW_DIR)/tfb_top/$$name.lib $(VIEW_DIR)/tfb_top/$$name.early.lib \
	        --boundary $$work/layout.$$run.tsv $$work/ports.$$run.tsv \
	        --sdc $(VIEW_DIR)/tfb_top/tfb_top.$$run.sdc || exit 1; \
	done; done

# ============================================================================
# Layout, netlist and extraction
# ============================================================================

# handoff_copy_rule: level
define handoff_copy_rule
$(eval $(call handoff_stamp,$(HANDOFF_STAMPS)/copy.$(1),\
    $(PHYS_DIR)/$(1)/final.v $(call handoff_spefs,$(1)) $(if $(filter tfb_top,$(1)),$(PHYS_DIR)/tfb_top/final.gds),))

$(call handoff_copies,$(1)) &: $(HANDOFF_STAMPS)/copy.$(1)
	@mkdir -p $(VIEW_DIR)/$(1)
	cp $(PHYS_DIR)/$(1)/final.v $(VIEW_DIR)/$(1)/$(1).v
	$(foreach corner,$(HANDOFF_CORNERS),cp $(SIGNOFF_DIR)/$(1)/parasitics/$(handoff_rc_$(corner)).spef \
	    $(VIEW_DIR)/$(1)/$(1).$(corner).spef;)
	$(if $(filter tfb_top,$(1)),cp $(PHYS_DIR)/tfb_top/final.gds $(VIEW_DIR)/tfb_top/tfb_top.gds)
endef

$(foreach level,tfb_lane tfb_top,$(eval $(call handoff_copy_rule,$(level))))

# ============================================================================
# Targets
# ============================================================================

HANDOFF_SOURCES := $(sort $(wildcard constraints/*.sdc flow/views*)) flow/common.tcl flow/tfb_lane/setup.tcl \
                   flow/tfb_top/setup.tcl flow/tfb_lane/abstract.tcl flow/phys.mk tools/pnr.mk tools/views.mk
HANDOFF_FILES   := $(foreach level,tfb_lane tfb_top,$(call handoff_sdcs,$(level)) $(call handoff_copies,$(level))) \
                   $(TOP_LEF) $(TOP_MODELS)

.PHONY: handoff-views

# The lane's GDS, LEF and Liberty are the physical flow's, and are only read
handoff-views: $(HANDOFF_FILES) | views-inputs
	$(PYTHON) flow/views_manifest.py write --views $(VIEW_DIR)/tfb_lane $(VIEW_DIR)/tfb_top \
	    --signoff $(SIGNOFF_DIR)/tfb_lane $(SIGNOFF_DIR)/tfb_top --output $(HANDOFF_MANIFEST) \
	    --layouts $(foreach level,tfb_lane tfb_top,$(foreach kind,odb def gds v,$(PHYS_DIR)/$(level)/final.$(kind))) \
	    --sources $(HANDOFF_SOURCES)

# ============================================================================
# Model check
# ============================================================================

# The top's model in a chip wrapper with the hand-off SDC, against the
# sign-off session's port slack, at the slow and fast corner of both modes
CHECK_DIR       := $(HANDOFF_DIR)/check
CHECK_RUNS      := func.slow func.fast scan_shift.slow scan_shift.fast
CHECK_TOLERANCE := 0.020
CHECK_RECORD    := $(CHECK_DIR)/comparison.rst

# handoff_wrapper_run: mode.corner, SDC, output folder
define handoff_wrapper_run
	run=$(1); mode=$${run%.*}; corner=$${run#*.}; \
	view=$(VIEW_DIR)/tfb_top/tfb_top.$$( [ $$mode = func ] || echo $$mode. )$$corner; \
	$(PYTHON) flow/views_wrapper.py $$view.lib tfb_top tfb_chip $(3)/tfb_chip.$$run.v || exit 1; \
	rc=$$(case $$corner in slow) echo $(handoff_rc_slow);; typ) echo $(handoff_rc_typ);; fast) echo $(handoff_rc_fast);; esac); \
	VIEW_CELL_LIB=$(PLATFORM_DIR)/lib/sg13g2_stdcell_$$rc.lib \
	VIEW_LATE=$$view.lib VIEW_EARLY=$$view.early.lib VIEW_WRAPPER=$(3)/tfb_chip.$$run.v VIEW_WRAPPER_TOP=tfb_chip \
	VIEW_SDC=$(2) VIEW_GROUP_SLACK=$(3)/model.$$run.tsv \
	    $(HANDOFF_STA) flow/views_model.tcl > $(3)/model.$$run.log 2>&1 \
	    || { tail -n 20 $(3)/model.$$run.log; exit 1; }
endef

.PHONY: handoff-views-check views-check-bad

handoff-views-check: $(TOP_MODELS) $(call handoff_sdcs,tfb_top)
	@mkdir -p $(CHECK_DIR)
	@for run in $(CHECK_RUNS); do \
	    $(call handoff_wrapper_run,$$run,$(VIEW_DIR)/tfb_top/tfb_top.$$run.sdc,$(CHECK_DIR)); \
	done
	$(PYTHON) flow/views_compare.py --tolerance $(CHECK_TOLERANCE) --report $(SIGNOFF_DIR)/tfb_top/report.json \
	    --record $(CHECK_RECORD) \
	    $(foreach run,$(CHECK_RUNS),$(run) $(CHECK_DIR)/model.$(run).tsv $(HANDOFF_DIR)/tfb_top/signoff.$(run).tsv)

# Broken input: every ADC input delay of the slow functional SDC made 30 ps
# later, as a model 30 ps too slow at those pins would look. The check must
# then fail on the ADC group, and only there.
views-check-bad: $(TOP_MODELS) $(call handoff_sdcs,tfb_top)
	@mkdir -p $(CHECK_DIR)/bad
	awk '/^set_input_delay/ && / -max / && /adc_/ { $$2 = sprintf("%.6f", $$2 + 0.030) } { print }' \
	    $(VIEW_DIR)/tfb_top/tfb_top.func.slow.sdc > $(CHECK_DIR)/bad/tfb_top.func.slow.sdc
	@test "$$(diff $(VIEW_DIR)/tfb_top/tfb_top.func.slow.sdc $(CHECK_DIR)/bad/tfb_top.func.slow.sdc | grep -c '^>')" = 97 \
	    || { echo "views-check-bad: the edit did not change the 97 ADC lines"; exit 1; }
	@$(call handoff_wrapper_run,func.slow,$(CHECK_DIR)/bad/tfb_top.func.slow.sdc,$(CHECK_DIR)/bad)
	@$(PYTHON) flow/views_compare.py --tolerance $(CHECK_TOLERANCE) --report $(SIGNOFF_DIR)/tfb_top/report.json \
	    func.slow $(CHECK_DIR)/bad/model.func.slow.tsv $(HANDOFF_DIR)/tfb_top/signoff.func.slow.tsv \
	    > $(CHECK_DIR)/bad/compare.txt; status=$$?; cat $(CHECK_DIR)/bad/compare.txt; \
	if [ $$status -ne 0 ] && grep -qE '^adc_in .* setup .* FAIL' $(CHECK_DIR)/bad/compare.txt \
	    && [ "$$(grep -cE '^[a-z]+_(in|out) .*FAIL' $(CHECK_DIR)/bad/compare.txt)" = 1 ]; then \
	    echo "views-check-bad: PASS, the check failed on the shifted ADC group only"; \
	else \
	    echo "views-check-bad: FAIL, the check did not fail on the ADC group alone"; exit 1; \
	fi
