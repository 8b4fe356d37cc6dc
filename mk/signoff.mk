# Whole sign-off, from the checkout to GDS

# The sign-off command judges the final layout; the project's own checks cover
# what it does not measure: scan shift through every chain and the four-state
# reset check on the final netlist, cell count, utilization and SLVT share,
# the floorplan and scan targets, and the latency figures.
FINAL_NETLIST := $(BACK)/6_final.v

.PHONY: signoff signoff-command signoff-checks equiv-final handoff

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

handoff: $(FINAL_DEF) $(FINAL_GDS) $(VIEWS)
	@echo "== hand-off views in $(HANDOFF)"
	@rm -rf $(HANDOFF)
	@mkdir -p $(HANDOFF)/constraints
	cp $(FINAL_GDS) $(HANDOFF)/$(TOP).gds
	cp $(BACK)/views/$(TOP).lef $(HANDOFF)/$(TOP).lef
	cp $(VIEWS) $(HANDOFF)/
	cp $(FINAL_NETLIST) $(HANDOFF)/$(TOP).v
	cp $(BACK)/6_final.spef $(HANDOFF)/$(TOP).spef
	cp constraints/*.sdc $(HANDOFF)/constraints/
	cp doc/spec.rst doc/interface.rst doc/integration.rst $(HANDOFF)/
	@ls -l $(HANDOFF)
