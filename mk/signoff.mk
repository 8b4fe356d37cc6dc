# Whole sign-off, from the checkout to GDS

# The sign-off command judges the final layout; the project's own checks cover
# what it does not measure: scan shift through every chain and the four-state
# reset check on the final netlist, cell count, utilization and SLVT share,
# the floorplan and scan targets, and the latency figures.
FINAL_NETLIST := $(BACK)/6_final.v

.PHONY: signoff signoff-command signoff-checks equiv-final handoff compare-liberty

signoff: signoff-command signoff-checks

signoff-command: $(FINAL_DEF) $(FINAL_GDS) $(VIEWS)
	@echo "== sign-off command, every check"
	signoff run $(SIGNOFF_CONFIG) -j $(PNR_THREADS)

# Equivalence of the final netlist with the RTL
equiv-final: $(FINAL_DEF)
	@echo "== equivalence check of the final netlist"
	@rm -rf $(BACK)/equiv_final
	@$(EQUIV_SETTINGS) EQUIV_REFERENCE=rtl EQUIV_BUDGET=3600 \
	  $(EQUIV) $(FINAL_NETLIST) $(BACK)/equiv_final || { echo "== equivalence check of the final netlist failed"; exit 1; }

signoff-checks: $(FINAL_DEF)
	@$(MAKE) --no-print-directory equiv-final
	@$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(FINAL_NETLIST)
	@$(MAKE) --no-print-directory scan-shift-broken SCAN_NETLIST=$(FINAL_NETLIST)
	@$(MAKE) --no-print-directory fourstate-netlist FOURSTATE_NETLIST=$(FINAL_NETLIST)
	@$(MAKE) --no-print-directory fourstate-broken
	@$(MAKE) --no-print-directory check-floorplan
	@python3 scripts/cell_report.py $(FINAL_NETLIST) --max-slvt-pct $(MAX_SLVT_PCT)
	@$(MAKE) --no-print-directory sizes
	@$(MAKE) --no-print-directory latency-figures

# Hand-off views in one folder for the top-level owner
HANDOFF := $(BUILD)/handoff
HANDOFF_MODES := func shift
HANDOFF_SDCS := $(foreach mode,$(HANDOFF_MODES),$(BACK)/views/$(TOP)_$(mode).sdc)

# Constraints of each mode behind the tree, every budget's reference resolved
$(BACK)/views/$(TOP)_%.sdc: export FLOW_MODE = $*
$(BACK)/views/$(TOP)_%.sdc: export FLOW_SDC = constraints/$(TOP)_$*.sdc
$(BACK)/views/$(TOP)_%.sdc: $(BACK)/6_final.odb flow/handoff.tcl $(BACK_COMMON)
	$(call run_back_stage,flow/handoff.tcl,6_sdc_$*,sdc)

# Kit's cell Liberty of one corner, the files that the layout reads
kit_libs = $(foreach vt,LVT RVT SLVT,$(foreach file,AO_$(vt)_$(1)_nldm_211120.lib.gz \
  INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib \
  SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(file)))

# Time the hand-off in fresh sessions of the open timer, one corner each, and
# compare with the final figures read by the cell tables alone, as sign-off reads them
HANDOFF_CHECK = python3 scripts/check_handoff.py --top $(TOP) --summary $(BACK_REPORTS)/6_final.summary \
  $(foreach corner,SS FF,--liberty $(corner) $(call kit_libs,$(corner)) $(BANK_LIB)) \
  --session func SS setup:plain_setup_wns_ss_ps --session func FF hold:plain_hold_wns_ff_ps \
  --session shift SS --session shift FF --physical-only TAPCELL_ASAP7_75t_L

handoff: $(FINAL_DEF) $(FINAL_GDS) $(VIEWS) $(HANDOFF_SDCS) check-views
	@echo "== hand-off views in $(HANDOFF)"
	@rm -rf $(HANDOFF)
	@mkdir -p $(HANDOFF)
	cp $(FINAL_GDS) $(HANDOFF)/$(TOP).gds
	cp $(BACK)/views/$(TOP).lef $(HANDOFF)/$(TOP).lef
	cp $(VIEWS) $(HANDOFF)/
	cp $(FINAL_NETLIST) $(HANDOFF)/$(TOP).v
	cp $(BACK)/6_final.spef $(HANDOFF)/$(TOP).spef
	cp $(HANDOFF_SDCS) $(HANDOFF)/
	cp doc/spec.rst doc/interface.rst doc/integration.rst $(HANDOFF)/
	@ls -l $(HANDOFF)
	@echo "== hand-off timing check"
	@$(HANDOFF_CHECK) --handoff $(HANDOFF) --logs $(BACK_LOGS)/handoff_check
	@$(MAKE) --no-print-directory compare-liberty

# Liberty views against the block's own timing at each corner
VIEW_CHECK_INPUTS := 'luma_data[0]' luma_valid 'prev_data[0]' prev_valid res_ready
VIEW_CHECK_OUTPUTS := 'res_data[0]' res_valid luma_ready prev_ready

compare-liberty:
	@echo "== Liberty views against the routed block"
	@python3 scripts/compare_liberty.py --handoff $(HANDOFF) --top $(TOP) --clock core_clk \
	  $(foreach corner,$(VIEW_CORNERS),--liberty $(corner) $(call kit_libs,$(corner)) $(BANK_LIB)) \
	  --corners $(VIEW_CORNERS) --inputs $(VIEW_CHECK_INPUTS) --outputs $(VIEW_CHECK_OUTPUTS) \
	  --bank fakeregfile_128x64 --physical-only TAPCELL_ASAP7_75t_L \
	  --work $(BACK_LOGS)/compare_liberty --table $(BACK_REPORTS)/liberty_table.rst
