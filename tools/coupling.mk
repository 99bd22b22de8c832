# ----------------------------------------------------------------------------
# coupling.mk
# Coupling noise report of the control nets
# ----------------------------------------------------------------------------

# Any routed layout, .odb or .def, of either level
COUPLING_LEVEL  ?= tfb_top
COUPLING_LAYOUT ?= $(BUILD)/spares/phys/tfb_top/final.odb
COUPLING_DIR    ?= $(BUILD)/coupling/$(COUPLING_LEVEL)

# Reads finished layouts only, on the cores and threads of the layout stages
COUPLING_RUN = taskset -c $(PNR_CORES) $(PNR) -threads $(PNR_THREADS) -no_splash -exit -log

.PHONY: coupling

coupling:
	@test -f $(COUPLING_LAYOUT) || { echo "$(COUPLING_LAYOUT) is missing"; exit 1; }
	@mkdir -p $(COUPLING_DIR)
	$(call phys_env,$(COUPLING_LEVEL)) PHYS_DIR=$(COUPLING_DIR) COUPLING_LAYOUT=$(COUPLING_LAYOUT) \
	    $(if $(COUPLING_BOUND),COUPLING_BOUND=$(COUPLING_BOUND)) $(COUPLING_RUN) $(COUPLING_DIR)/coupling.log tools/coupling.tcl > /dev/null \
	    || { tail -n 20 $(COUPLING_DIR)/coupling.log; exit 1; }
	@grep '^coupling: ' $(COUPLING_DIR)/coupling.log
