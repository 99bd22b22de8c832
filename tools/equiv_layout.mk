# ----------------------------------------------------------------------------
# equiv_layout.mk
# Equivalence of the spare-cell layouts with the RTL
# ----------------------------------------------------------------------------

# These rules stay out of tools.mk, whose hash is part of the synthesis
# stamps. A change there would redo synthesis and every layout after it.

# ============================================================================
# Inputs and folders
# ============================================================================

SPARES_LANE       ?= $(BUILD)/spares/phys/tfb_lane
SPARES_TOP        ?= $(BUILD)/spares/phys/tfb_top
SPARES_EQUIV_DIR  ?= $(BUILD)/spares/equiv

# Functional mode, with the chains' outputs taken off both sides
SPARES_HOLD       := scan_en:0 test_mode:0
SPARES_PORTS_OFF  := scan_out

# Broken input: the first spare inverter drives this lane output in place
# of its output buffer
SPARES_BAD_PORT   ?= obs_valid

# ============================================================================
# Netlist edits
# ============================================================================

# netlist_drop_ports: ports, netlist. Each port leaves the module header and
# its declaration becomes a wire, so that its drivers still have a load. The
# edit goes line by line, as a whole-file match took minutes on the top.
netlist_drop_ports = perl -i -pe 'BEGIN { %off = map { $$_ => 1 } qw($(1)) } \
    if (!$$done) { \
        $$head .= $$_; $$_ = ""; \
        if ($$head =~ /\)\s*;/) { \
            $$head =~ s{\(([^;]*?)\)\s*;}{"(" . join(",\n    ", grep { !$$off{$$_} } \
                map { s/^\s+|\s+$$//gr } split /,/, $$1) . ");"}e; \
            $$_ = $$head; $$done = 1; \
        } \
    } elsif (/^(\s*)output(\s.*?)(\w+)(\s*;)$$/ && $$off{$$3}) { $$_ = "$$1wire$$2$$3$$4\n" }' $(2)

# netlist_spare_fault: port, netlist in, netlist out
netlist_spare_fault = perl -pe 'BEGIN { $$port = "$(1)" } \
    if (!$$wire && /^\s*wire\s/) { $$_ = " wire spare_fault_open;\n$$_"; $$wire = 1 } \
    if (!$$cut && s/\.(X|Y|Q)\(\Q$$port\E\)/.$$1(spare_fault_open)/) { $$cut = 1 } \
    if (!$$spare && s/^(\s*sg13g2_inv_1\s+spare_\w+\s*\()/$$1.Y($$port),\n    /) { $$spare = 1 }' \
    $(2) > $(3)

# ============================================================================
# Proof of a routed netlist
# ============================================================================

# equiv_layout_run: folder, level, RTL files, netlist, macro names, black
# boxes, clocks, held inputs (NAME:VALUE), ports taken off. Leaves the
# checker's exit status in the folder.
define equiv_layout_run
	@rm -rf $(1)
	@mkdir -p $(1)/in
	@grep -qE '^ *sg13g2_\w+ +spare_' $(4) || { echo "$(4) holds no spare cells"; exit 1; }
	@echo "$(4): $$(grep -cE '^ *sg13g2_\w+ +spare_' $(4)) spare cells"
	cp $(4) $(1)/in/netlist.v
	$(call netlist_drop_ports,$(9),$(1)/in/netlist.v)
	@for port in $(9); do \
	    grep -qE "^ *wire( \[[0-9]+:[0-9]+\])? $$port;" $(1)/in/netlist.v \
	        || { echo "port $$port was not taken off the netlist"; exit 1; }; \
	done
	$(SYNTH) ref --top $(2) --lib $(CELL_LIB_SLOW) \
	    $(foreach file,$(call sram_lib_slow,$(5)),--lib $(file)) \
	    $(foreach module,$(6),--blackbox $(module)) \
	    $(foreach port,$(9),--remove-port $(port)) \
	    --ignore-assertions --findings $(1)/in/reference.findings \
	    -o $(1)/in/reference.v $(3) \
	    > $(1)/reference.log 2>&1 \
	    || { grep -E 'ERROR' $(1)/reference.log; exit 1; }
	@{ \
	  echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: $(2)"; \
	  echo "verilog_design2_top: $(2)"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(CELL_LIB_SLOW) $(call sram_lib_slow,$(5))))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(subst $(space),$(comma) ,$(strip $(7)))]"; \
	  echo "control_rule: off"; \
	  echo "constants: {$(subst :,: ,$(subst $(space),$(comma) ,$(strip $(8))))}"; \
	  echo "threads: $(EQUIV_THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_BUDGET_S)"; \
	  echo "report_json: equiv.json"; \
	  echo "log_file: equiv.log"; \
	} > $(1)/job.yaml
	@cd $$(realpath $(1)) && start=$$(date +%s) \
	    && { $(EQUIV) --config job.yaml > run.log 2>&1; echo $$? > status; } \
	    && echo "$(EQUIV) exit $$(cat status) after $$(( $$(date +%s) - start )) s" \
	    && tail -n 1 run.log | sed 's/^\[[^]]*\] \[[a-z]*\] \[[a-z]*\] //'
endef

# The checker drops instances without pins (fill cells). Any other dropped
# instance would be missing from the proof, so the count of dropped
# instances must equal the count of pinless instances in the netlist.

# equiv_layout_expect: name, folder, exit status, line that run.log must hold
define equiv_layout_expect
	@pinless=$$(grep -cE '^ *[A-Za-z_]\w* +\S+ +\(\);' $(2)/in/netlist.v); \
	dropped=$$(sed -n 's/.*instances dropped: [0-9]* in the golden, \([0-9]*\) in the candidate.*/\1/p' $(2)/run.log); \
	if [ -n "$$dropped" ] && [ "$$dropped" != "$$pinless" ]; then \
	    echo "$(1): FAIL, $$dropped instances dropped, of which only $$pinless have no pins"; exit 1; \
	fi
	@if [ "$$(cat $(2)/status)" = $(3) ] && grep -qE '$(4)' $(2)/run.log; then \
	    echo "$(1): PASS, exit $(3)"; \
	else \
	    echo "$(1): FAIL, exit $$(cat $(2)/status) (log $(2)/run.log)"; exit 1; \
	fi
endef

# ============================================================================
# Targets
# ============================================================================

.PHONY: equiv-spares-lane equiv-spares-top equiv-spares-bad

equiv-spares-lane: $(SPARES_LANE)/final.v
	$(call equiv_layout_run,$(SPARES_EQUIV_DIR)/tfb_lane,tfb_lane,$(LANE_RTL),$<,$(LANE_MACROS),,clk,$(SPARES_HOLD),$(SPARES_PORTS_OFF))
	$(call equiv_layout_expect,equiv-spares-lane,$(SPARES_EQUIV_DIR)/tfb_lane,0,Verdict: EQUIVALENT \(exit 0\))

# The top is proved with the lanes as boxes
equiv-spares-top: $(SPARES_TOP)/final.v
	$(call equiv_layout_run,$(SPARES_EQUIV_DIR)/tfb_top,tfb_top,$(TOP_SYNTH_RTL),$<,$(TOP_MACROS),tfb_lane,core_clk pclk,$(SPARES_HOLD),$(SPARES_PORTS_OFF))
	$(call equiv_layout_expect,equiv-spares-top,$(SPARES_EQUIV_DIR)/tfb_top,0,Verdict: EQUIVALENT \(exit 0\))

# The broken lane must fail with a difference found at the port, not end
# without an answer (exit 2). The checker's list of suspects that follows
# need not name the port.
SPARES_BAD_DIR    := $(SPARES_EQUIV_DIR)/bad

equiv-spares-bad: $(SPARES_LANE)/final.v
	@rm -rf $(SPARES_BAD_DIR).in
	@mkdir -p $(SPARES_BAD_DIR).in
	$(call netlist_spare_fault,$(SPARES_BAD_PORT),$<,$(SPARES_BAD_DIR).in/final.v)
	@test "$$(diff $< $(SPARES_BAD_DIR).in/final.v | grep -c '^>')" = 4 \
	    && grep -qE '^ *sg13g2_inv_1 +spare_\w+ +\(\.Y\($(SPARES_BAD_PORT)\),' $(SPARES_BAD_DIR).in/final.v \
	    || { echo "equiv-spares-bad: the edit did not move $(SPARES_BAD_PORT) onto a spare"; exit 1; }
	@grep -E '^ *sg13g2_inv_1 +spare_\w+ +\(\.Y\(' $(SPARES_BAD_DIR).in/final.v
	$(call equiv_layout_run,$(SPARES_BAD_DIR),tfb_lane,$(LANE_RTL),$(SPARES_BAD_DIR).in/final.v,$(LANE_MACROS),,clk,$(SPARES_HOLD),$(SPARES_PORTS_OFF))
	@grep 'suspect: ' $(SPARES_BAD_DIR)/run.log | sed 's/^\[[^]]*\] \[[a-z]*\] \[[a-z]*\] //' | head -n 2
	$(call equiv_layout_expect,equiv-spares-bad,$(SPARES_BAD_DIR),1,Found difference for PO: $(SPARES_BAD_PORT) )
