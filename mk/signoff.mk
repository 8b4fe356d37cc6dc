# Whole sign-off, from the checkout to GDS, of release 1.0, of the markers ECO
# (release 1.1), of the 1.25 GHz grade (release 1.2) and of the low-power
# version (release 1.3), of the six-bank derivative (release 1.4), of the
# spare-cell base (release 1.5) and of its fix in metal only (release 1.6)

# The sign-off command judges the final layout; the project's own checks cover
# what it does not measure: scan shift through every chain and the four-state
# reset check on the final netlist, cell count, utilization and SLVT share,
# the floorplan and scan targets, and the latency figures. Every step runs,
# so that one miss leaves the others' verdicts standing.
FINAL_NETLIST := $(BACK)/6_final.v
SIGNOFF_STEPS := signoff-command equiv-final final-scan-shift final-scan-shift-broken final-fourstate \
  fourstate-broken check-floorplan final-slvt sizes latency-figures \
  eco-signoff-command eco-equiv-final eco-scan-shift eco-scan-polarity-broken eco-fourstate-netlist \
  eco-check-floorplan eco-slvt eco-latency-figures \
  grade-signoff-command grade-pins grade-equiv-final grade-final-scan-shift grade-final-fourstate \
  grade-check-floorplan grade-final-slvt grade-latency-figures \
  lp-signoff-command lp-pins lp-equiv-final lp-final-scan-shift lp-final-fourstate \
  lp-check-floorplan lp-final-slvt lp-reuse-mutants lp-latency-figures \
  h2-signoff-command h2-outline h2-equiv-final h2-final-scan-shift h2-final-fourstate \
  h2-check-floorplan h2-final-slvt h2-reuse-mutants h2-random-x h2-random-x-broken h2-latency-figures \
  h2-pin-table h2-pin-table-broken \
  lp-premises lp-premises-survivors h2-premises premises-broken h4-bank-select \
  spare-signoff-command spare-equiv-final spare-final-scan-shift spare-final-fourstate spare-check-floorplan \
  spare-final-slvt spare-plan spare-plan-broken spare-access spare-access-broken spare-island-table \
  spare-island-table-broken spare-fix-paths \
  metal-cases metal-model-tests metal-range-end-gates metal-directed metal-fourstate-rtl \
  metal-signoff-command metal-equiv-final metal-chains metal-chains-broken metal-scan-shift metal-fourstate-netlist \
  metal-check-floorplan metal-slvt metal-layers metal-layers-broken metal-fix-paths masks masks-broken

.PHONY: signoff signoff-command signoff-checks equiv-final final-scan-shift final-scan-shift-broken \
  final-fourstate final-slvt handoff handoff-views compare-liberty

signoff:
	@passed=0; failed=0; missed=""; \
	for step in $(SIGNOFF_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else echo "== $$step FAILED"; failed=$$((failed + 1)); missed="$$missed $$step"; fi; \
	done; \
	echo "signoff: $$passed steps passed, $$failed failed:$$missed"; \
	[ $$failed = 0 ]

signoff-command: $(FINAL_DEF) $(FINAL_GDS) $(VIEWS)
	@echo "== sign-off command, every check"
	signoff run $(SIGNOFF_CONFIG) -j $(PNR_THREADS)

# Equivalence of the final netlist with the RTL
equiv-final: $(FINAL_DEF)
	@echo "== equivalence check of the final netlist"
	@rm -rf $(BACK)/equiv_final
	@$(EQUIV_SETTINGS) EQUIV_REFERENCE=rtl EQUIV_BUDGET=3600 \
	  $(EQUIV) $(FINAL_NETLIST) $(BACK)/equiv_final || { echo "== equivalence check of the final netlist failed"; exit 1; }

final-scan-shift: $(FINAL_DEF)
	@$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(FINAL_NETLIST)

final-scan-shift-broken: $(FINAL_DEF)
	@$(MAKE) --no-print-directory scan-shift-broken SCAN_NETLIST=$(FINAL_NETLIST)

final-fourstate: $(FINAL_DEF)
	@$(MAKE) --no-print-directory fourstate-netlist FOURSTATE_NETLIST=$(FINAL_NETLIST)

final-slvt: $(FINAL_DEF)
	@python3 scripts/cell_report.py $(FINAL_NETLIST) --max-slvt-pct $(MAX_SLVT_PCT)

# The project's checks of release 1.0 alone
signoff-checks:
	@$(MAKE) --no-print-directory signoff SIGNOFF_STEPS="$(filter-out signoff-command eco-% grade-% lp-% h2-% h4-% premises-% spare-% metal-% masks%,$(SIGNOFF_STEPS))"

# Hand-off views in one folder for the top-level owner: release 1.3, the
# low-power version, by default, and releases 1.2, 1.1 and 1.0 with HANDOFF_RELEASE
HANDOFF_RELEASE ?= 1.3
HANDOFF_MODES := func shift
VIEW_CHECK_INPUTS := 'luma_data[0]' luma_valid 'prev_data[0]' prev_valid res_ready
VIEW_CHECK_OUTPUTS := 'res_data[0]' res_valid luma_ready prev_ready
ifeq ($(HANDOFF_RELEASE),1.0)
HANDOFF := $(BUILD)/handoff-1.0
HANDOFF_FROM := $(BACK)
HANDOFF_DEF := $(FINAL_DEF)
HANDOFF_GDS := $(FINAL_GDS)
HANDOFF_DOCS := doc
else ifeq ($(HANDOFF_RELEASE),1.1)
HANDOFF := $(BUILD)/handoff
HANDOFF_FROM := $(ECO_ROOT)
HANDOFF_DEF := $(ECO_FINAL_DEF)
HANDOFF_GDS := $(ECO_FINAL_GDS)
HANDOFF_DOCS := $(ECO_SRC)/doc
# The markers have clock-to-output arcs from release 1.1 on
VIEW_CHECK_OUTPUTS += 'res_data[36]' 'res_data[37]'
else ifeq ($(HANDOFF_RELEASE),1.2)
# The grade's views are made in its own make, where the back-end folder is its own
HANDOFF := $(BUILD)/handoff-1.2
HANDOFF_FROM := $(BACK)
HANDOFF_DEF := $(FINAL_DEF)
HANDOFF_GDS := $(FINAL_GDS)
HANDOFF_DOCS := $(ECO_SRC)/doc
HANDOFF_NOTES := doc/integration_$(GRADE).rst
VIEW_CHECK_OUTPUTS += 'res_data[36]' 'res_data[37]'
# The grade takes release 1.1's slot, so its LEF must match release 1.1's
HANDOFF_REFERENCE_LEF := $(ECO_ROOT)/views/$(TOP).lef
HANDOFF_SAME_AS := --same-as $(HANDOFF_REFERENCE_LEF)
else ifeq ($(HANDOFF_RELEASE),1.3)
# The level's views are made in its own make, where the back-end folder is its own
HANDOFF := $(BUILD)/handoff-1.3
HANDOFF_FROM := $(BACK)
HANDOFF_DEF := $(FINAL_DEF)
HANDOFF_GDS := $(FINAL_GDS)
HANDOFF_DOCS := $(LP_SRC)/doc
HANDOFF_NOTES := doc/integration_lp.rst
VIEW_CHECK_OUTPUTS += 'res_data[36]' 'res_data[37]'
# The level takes release 1.1's slot, so its LEF must match release 1.1's
HANDOFF_REFERENCE_LEF := $(ECO_ROOT)/views/$(TOP).lef
HANDOFF_SAME_AS := --same-as $(HANDOFF_REFERENCE_LEF)
else ifeq ($(HANDOFF_RELEASE),1.4)
# The derivative's views are made in its own make, on an outline of its own
HANDOFF := $(BUILD)/handoff-1.4
HANDOFF_FROM := $(BACK)
HANDOFF_DEF := $(FINAL_DEF)
HANDOFF_GDS := $(FINAL_GDS)
HANDOFF_DOCS := $(H2_SRC)/doc
HANDOFF_NOTES := doc/integration_h2.rst
HANDOFF_BANKS := 6
VIEW_CHECK_OUTPUTS += 'res_data[36]' 'res_data[37]'
else ifeq ($(HANDOFF_RELEASE),1.5)
# The spare-cell base's views are made in its own make, in release 1.1's slot
HANDOFF := $(BUILD)/handoff-1.5
HANDOFF_FROM := $(BACK)
HANDOFF_DEF := $(FINAL_DEF)
HANDOFF_GDS := $(FINAL_GDS)
HANDOFF_DOCS := $(BUILD)/spare/src/doc
HANDOFF_NOTES := doc/integration_spare.rst
VIEW_CHECK_OUTPUTS += 'res_data[36]' 'res_data[37]'
HANDOFF_REFERENCE_LEF := $(ECO_ROOT)/views/$(TOP).lef
HANDOFF_SAME_AS := --same-as $(HANDOFF_REFERENCE_LEF)
else ifeq ($(HANDOFF_RELEASE),1.6)
# The metal fix's views are made from its own folder, in release 1.5's slot
HANDOFF := $(BUILD)/handoff-1.6
HANDOFF_FROM := $(METAL_ROOT)
HANDOFF_DEF := $(METAL_FINAL_DEF)
HANDOFF_GDS := $(METAL_FINAL_GDS)
HANDOFF_DOCS := $(METAL_SRC)/doc
HANDOFF_NOTES := doc/integration_metal.rst
VIEW_CHECK_OUTPUTS += 'res_data[36]' 'res_data[37]'
HANDOFF_REFERENCE_LEF := $(ECO_ROOT)/views/$(TOP).lef
HANDOFF_SAME_AS := --same-as $(HANDOFF_REFERENCE_LEF)
else
$(error HANDOFF_RELEASE must be 1.0, 1.1, 1.2, 1.3, 1.4, 1.5 or 1.6)
endif
HANDOFF_NOTES ?= $(HANDOFF_DOCS)/integration.rst
HANDOFF_BANKS ?= 8
HANDOFF_VIEWS := $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_FROM)/views/$(TOP)_$(corner).lib)
HANDOFF_SDCS := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_FROM)/views/$(TOP)_$(mode).sdc)

# Kit's cell Liberty of one corner, the files that the layout reads
kit_libs = $(foreach vt,LVT RVT SLVT,$(foreach file,AO_$(vt)_$(1)_nldm_211120.lib.gz \
  INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib \
  SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(file)))

# Time the hand-off in fresh sessions of the open timer, one corner each, and
# compare with the final figures read by the cell tables alone, as sign-off reads them
HANDOFF_CHECK = python3 scripts/check_handoff.py --top $(TOP) --summary $(HANDOFF_FROM)/reports/6_final.summary \
  $(foreach corner,SS FF,--liberty $(corner) $(call kit_libs,$(corner)) $(BANK_LIB)) \
  --session func SS setup:plain_setup_wns_ss_ps --session func FF hold:plain_hold_wns_ff_ps \
  --session shift SS --session shift FF --physical-only TAPCELL_ASAP7_75t_L

ifeq ($(HANDOFF_RELEASE)$(GRADE_BUILD),1.2)
# Release 1.1's views are made here, where its rules see release 1.0's folders
handoff: $(ECO_ROOT)/views/$(TOP)_SS.lib
	@$(MAKE) --no-print-directory grade-handoff-views
else ifeq ($(HANDOFF_RELEASE)$(LP_BUILD),1.3)
handoff: $(ECO_ROOT)/views/$(TOP)_SS.lib
	@$(MAKE) --no-print-directory lp-handoff-views
else ifeq ($(HANDOFF_RELEASE)$(H2_BUILD),1.4)
handoff:
	@$(MAKE) --no-print-directory h2-handoff-views
else ifeq ($(HANDOFF_RELEASE)$(SPARE_BUILD),1.5)
handoff: $(ECO_ROOT)/views/$(TOP)_SS.lib
	@$(MAKE) --no-print-directory spare-handoff-views
else ifeq ($(HANDOFF_RELEASE),1.6)
# The view check compares the fix's LEF with release 1.1's, so those views come
# first, also where release 1.1's hand-off has not run yet; the documents come
# from the fix's copy of the sources, which the layout does not need
handoff: $(ECO_ROOT)/views/$(TOP)_SS.lib $(METAL_DESIGN)
	@$(MAKE) --no-print-directory handoff-views
else
handoff: handoff-views
endif

handoff-views: $(HANDOFF_DEF) $(HANDOFF_GDS) $(HANDOFF_VIEWS) $(HANDOFF_SDCS) check-views $(if $(filter 1.6,$(HANDOFF_RELEASE)),masks)
	@echo "== hand-off views of release $(HANDOFF_RELEASE) in $(HANDOFF)"
	@rm -rf $(HANDOFF)
	@mkdir -p $(HANDOFF)
	cp $(HANDOFF_GDS) $(HANDOFF)/$(TOP).gds
	cp $(HANDOFF_FROM)/views/$(TOP).lef $(HANDOFF)/$(TOP).lef
	cp $(HANDOFF_VIEWS) $(HANDOFF)/
	cp $(HANDOFF_FROM)/6_final.v $(HANDOFF)/$(TOP).v
	cp $(HANDOFF_FROM)/6_final.spef $(HANDOFF)/$(TOP).spef
	cp $(HANDOFF_SDCS) $(HANDOFF)/
	cp $(HANDOFF_DOCS)/spec.rst $(HANDOFF_DOCS)/interface.rst $(HANDOFF)/
	cp $(HANDOFF_NOTES) $(HANDOFF)/integration.rst
	$(if $(filter 1.2 1.3 1.4 1.5 1.6,$(HANDOFF_RELEASE)),cp $(HANDOFF_DOCS)/integration.rst $(HANDOFF)/integration_1_1.rst)
	$(if $(filter 1.4 1.5 1.6,$(HANDOFF_RELEASE)),cp doc/integration_lp.rst $(HANDOFF)/integration_1_3.rst)
	$(if $(filter 1.4,$(HANDOFF_RELEASE)),cp doc/pins_h2.rst $(HANDOFF)/pins_h2.rst)
	$(if $(filter 1.5 1.6,$(HANDOFF_RELEASE)),cp doc/spares_1_5.rst $(HANDOFF)/spares_1_5.rst)
	$(if $(filter 1.6,$(HANDOFF_RELEASE)),cp doc/integration_spare.rst $(HANDOFF)/integration_1_5.rst)
	$(if $(filter 1.6,$(HANDOFF_RELEASE)),cp $(MASKS_TABLE) $(HANDOFF)/masks.rst)
	$(if $(filter 1.6,$(HANDOFF_RELEASE)),cp $(METAL_REPORTS)/patch.rpt $(HANDOFF)/spares_used.txt)
	@echo "== list of the views with their checksums"
	@python3 scripts/handoff_manifest.py --handoff $(HANDOFF) --top $(TOP) --release $(HANDOFF_RELEASE) \
	  --banks $(HANDOFF_BANKS) > $(HANDOFF_FROM)/logs/handoff_manifest.log \
	  || { cat $(HANDOFF_FROM)/logs/handoff_manifest.log; exit 1; }
	@cat $(HANDOFF)/MANIFEST.rst
	@if python3 scripts/handoff_manifest.py --handoff $(HANDOFF) --top $(TOP) --release $(HANDOFF_RELEASE) \
	    --banks $$(( $(HANDOFF_BANKS) + 1 )) > $(HANDOFF_FROM)/logs/handoff_manifest_broken.log; then \
	  echo "the list passed a wrong bank count"; exit 1; \
	fi; grep '^FAIL' $(HANDOFF_FROM)/logs/handoff_manifest_broken.log
	@python3 scripts/handoff_manifest.py --handoff $(HANDOFF) --top $(TOP) --release $(HANDOFF_RELEASE) \
	  --banks $(HANDOFF_BANKS) > /dev/null
	@echo "== hand-off timing check"
	@$(HANDOFF_CHECK) --handoff $(HANDOFF) --logs $(HANDOFF_FROM)/logs/handoff_check
	@$(MAKE) --no-print-directory compare-liberty

# Liberty views against the block's own timing at each corner
compare-liberty:
	@echo "== Liberty views of release $(HANDOFF_RELEASE) against the routed block"
	@python3 scripts/compare_liberty.py --handoff $(HANDOFF) --top $(TOP) --clock core_clk \
	  $(foreach corner,$(VIEW_CORNERS),--liberty $(corner) $(call kit_libs,$(corner)) $(BANK_LIB)) \
	  --corners $(VIEW_CORNERS) --inputs $(VIEW_CHECK_INPUTS) --outputs $(VIEW_CHECK_OUTPUTS) \
	  --bank fakeregfile_128x64 --physical-only TAPCELL_ASAP7_75t_L \
	  --work $(HANDOFF_FROM)/logs/compare_liberty --table $(HANDOFF_FROM)/reports/liberty_table.rst
