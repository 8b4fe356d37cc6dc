# Release 1.3: the low-power version of release 1.1 at 1.0625 GHz

# Its sources are release 1.1's patched copy with the level's own patches
# (lowpower/*.patch: band read reuse, its model counts and its documents)
# applied on top, in a folder of their own. The layout is made anew from
# them by a second make with the level's names in place of the release's:
# make lp-place, lp-route, lp-signoff-command and so on.
LP := lp
LP_ROOT := $(BUILD)/lp
LP_SRC := $(LP_ROOT)/src
LP_PATCHES := $(sort $(wildcard lowpower/*.patch))
LP_DESIGN := $(LP_ROOT)/design.json
LP_STAMPS := $(LP_ROOT)/stamps
LP_SIGNOFF_CONFIG := signoff/$(TOP)_lp.toml
LP_PINS := flow/pins_release_1_1.txt
PNR_HOOKS_LP := tools/pnr_hooks_lp.tcl
# Trials of other settings name files of their own here
LP_SETTINGS ?= flow/settings_lp.tcl
LP_SETTINGS_BACK ?= flow/settings_back_lp.tcl
LP_RTL = $(addprefix $(LP_SRC)/,$(shell python3 scripts/design_files.py files 2>/dev/null))

LP_VARS = FLOW=$(LP_ROOT)/flow BACK=$(LP_ROOT)/route CHECKS=$(LP_ROOT)/checks \
  RTL_FILES="$(LP_RTL)" FUNC_SDC=constraints/$(TOP)_func.sdc MODE_SDC=constraints/$(TOP) \
  SETTINGS=$(LP_SETTINGS) FLOW_SETTINGS_BACK=$(LP_SETTINGS_BACK) \
  FLOW_INPUTS="flow/settings.tcl flow/settings_lp.tcl $(LP_PINS) $(PNR_HOOKS_GRADE) $(PNR_HOOKS) $(PNR_HOOKS_BACK)" \
  SIGNOFF_CONFIG=$(LP_SIGNOFF_CONFIG) \
  PICTURE=doc/layout_lp_placed.png ROUTED_PICTURE=doc/layout_lp_routed.png \
  PNR_HOOKS=$(PNR_HOOKS_LP) PNR_HOOKS_BACK=$(PNR_HOOKS_LP) \
  FOURSTATE_CASE=$(LP_SRC)/tests/cases/reset HANDOFF_RELEASE=1.3 LP_BUILD=1

.PHONY: lp-src lp-design

lp-src: $(LP_DESIGN)
lp-design: $(LP_DESIGN)

$(LP_STAMPS)/src: $(ECO_DESIGN) $(LP_PATCHES) scripts/eco_design.py scripts/lp_design.py FORCE
	$(write_stamp)

# Release 1.1's copy, every level patch applied in name order with no fuzz,
# and the level's design description, which differs from the project's
# design.json in its paths alone
$(LP_DESIGN): $(LP_STAMPS)/src
	@echo "== release 1.3 sources in $(LP_SRC)"
	@rm -rf $(LP_SRC)
	@mkdir -p $(LP_SRC)
	@cp -a $(ECO_SRC)/. $(LP_SRC)/
	@for patch in $(LP_PATCHES); do \
	  patch -p1 -d $(LP_SRC) --no-backup-if-mismatch -s -F0 < $$patch \
	    || { echo "== $$patch does not apply"; exit 1; }; \
	  echo "applied $$patch"; \
	done
	@python3 scripts/eco_design.py $(LP_SRC) $@.tmp
	@python3 scripts/lp_design.py --project design.json --level $@.tmp --copy $(LP_SRC)
	@mv $@.tmp $@

# The copy's RTL comes with its design description
$(LP_RTL): $(LP_DESIGN) ;

# Stages and checks of the level, each run in the second make
LP_STEPS := synth floorplan pdn scan place equiv equiv-rtl early check-floorplan check-floorplan-broken picture \
  cts global-route route eco final gds views hold-report picture-routed \
  signoff-command equiv-final final-scan-shift final-scan-shift-broken final-fourstate final-slvt \
  handoff-views check-views check-views-broken compare-liberty
.PHONY: $(addprefix lp-,$(LP_STEPS)) lp-signoff-quick lp-latency-figures lp-pins

$(addprefix lp-,$(LP_STEPS)): lp-%: $(LP_DESIGN)
	@$(MAKE) --no-print-directory $(LP_VARS) $*

# The frozen items are judged against release 1.1's final layout
lp-signoff-command: $(ECO_FINAL_DEF)

# The bench check runs release 1.1's bench and the level's own on the level's RTL
lp-signoff-quick: $(LP_DESIGN)
	@echo "== sign-off of the level's lock, design and benches"
	signoff run $(LP_SIGNOFF_CONFIG) --only lock,design,bench --out $(LP_ROOT)/signoff_quick

# The level keeps release 1.1's ports, cycles and bench, so its latency
# figures are release 1.1's
lp-latency-figures: eco-latency-figures

# The level's pins must be release 1.1's final ones
lp-pins: $(ECO_FINAL_DEF)
	@echo "== release 1.1's pins against the level's pin table"
	@python3 scripts/pin_places.py --def $(ECO_FINAL_DEF) --title "Signal pins of release 1.1" $(LP_ROOT)/pins.txt
	@diff $(LP_PINS) $(LP_ROOT)/pins.txt && echo "The pin table holds release 1.1's pins"

# Leakage of the level's routed netlist by threshold flavour at TT
.PHONY: lp-leakage
lp-leakage:
	@python3 scripts/leakage_share.py $(LP_ROOT)/route/6_final.v --corner TT --liberty $(call kit_libs,TT)

# Tests of the level's sources
.PHONY: lp-model-tests lp-bench lp-fourstate-rtl

lp-model-tests: $(LP_DESIGN)
	@echo "== model self-tests of release 1.3"
	@cd $(LP_SRC) && python3 tests/test_model.py

# Release 1.1's bench and run list on the level's RTL
lp-bench: $(LP_DESIGN)
	@echo "== release 1.1's testbench runs on release 1.3"
	@cd $(LP_SRC) && BENCH_BUILD=build/tb/bench bash tests/run_bench.sh

# Four-state reset check of the level's RTL with release 1.1's reset case
LP_FOURSTATE := $(LP_ROOT)/checks/fourstate_rtl

lp-fourstate-rtl: $(LP_DESIGN)
	@echo "== four-state simulation of the release 1.3 RTL"
	@rm -rf $(LP_FOURSTATE)
	@mkdir -p $(LP_FOURSTATE)
	@cd $(LP_SRC) && python3 tests/fourstate/file_list.py rtl $(abspath $(LP_FOURSTATE)) \
	  --bench tests/fourstate/fourstate_tb.sv
	@cd $(LP_SRC) && $(call SIM4_RUN,$(abspath $(LP_FOURSTATE))/files.f,fourstate_tb) \
	  +case=tests/cases/reset +phase=1 > $(abspath $(LP_FOURSTATE))/sim.log 2>&1; \
	  echo "exit $$?" >> $(abspath $(LP_FOURSTATE))/sim.log
	@grep -v '^edge [0-9]*: [0-9]* luma' $(LP_FOURSTATE)/sim.log | grep -e '^edge' -e '^  ' -e 'results compared' -e '^FOURSTATE' || true
	@grep -q '^exit 0$$' $(LP_FOURSTATE)/sim.log && grep -q '^FOURSTATE PASS$$' $(LP_FOURSTATE)/sim.log \
	  && ! grep -q '^FOURSTATE FAIL' $(LP_FOURSTATE)/sim.log \
	  || { echo "== four-state check of the release 1.3 RTL failed"; exit 1; }

# The level's own testbench, at the planned size and at half-ranges 2 and 4
.PHONY: lp-own-bench lp-own-sizes lp-reuse-mutants

lp-own-bench: $(LP_DESIGN)
	@echo "== the level's own testbench on release 1.3"
	@LP_SRC=$(LP_SRC) BENCH_BUILD=$(LP_ROOT)/bench bash lowpower/run_bench.sh

lp-own-sizes: $(LP_DESIGN)
	@echo "== the level's own testbench at search half-ranges 2 and 4"
	@LP_SRC=$(LP_SRC) SIZES_BUILD=$(LP_ROOT)/sizes bash lowpower/run_sizes.sh

# Each reuse mutant goes onto a fresh copy of the level's RTL, and the
# level's own testbench must fail on it, after passing on the copy as it is.
# A run counts as catching a mutant only when the bench itself ends it in
# BENCH FAIL. The mutants that the runs cannot catch are listed with their
# reasons in lowpower/mutants/survivors.txt; the target fails on a survivor
# that is not listed, and on a listed one that the runs catch.
LP_MUTANTS := $(sort $(wildcard lowpower/mutants/*.patch))
LP_SURVIVORS := lowpower/mutants/survivors.txt

lp-reuse-mutants: $(LP_DESIGN)
	@echo "== reuse mutants of release 1.3"
	@[ -n "$(LP_MUTANTS)" ] || { echo "no mutant patch in lowpower/mutants"; exit 1; }
	@[ -f $(LP_SURVIVORS) ] || { echo "missing $(LP_SURVIVORS)"; exit 1; }
	@start=$$(date +%s); \
	LP_SRC=$(LP_SRC) BENCH_BUILD=$(LP_ROOT)/mutants/reference bash lowpower/run_bench.sh \
	  > $(LP_ROOT)/mutants_reference.log 2>&1 \
	  || { grep -E '^(FAIL|build failed)' $(LP_ROOT)/mutants_reference.log; echo "the runs fail on release 1.3 itself"; exit 1; }; \
	echo "release 1.3 as patched: $$(tail -1 $(LP_ROOT)/mutants_reference.log)"; \
	wrong=0; caught_count=0; survived_count=0; \
	for mutant in $(LP_MUTANTS); do \
	  name=$$(basename $$mutant .patch); copy=$(LP_ROOT)/mutants/$$name; \
	  rm -rf $$copy; mkdir -p $$copy; \
	  cp -a $(LP_SRC)/rtl $(LP_SRC)/tests $$copy/; \
	  if ! patch -p1 -d $$copy --no-backup-if-mismatch -s -F0 < $$mutant; then \
	    echo "WRONG   $$name does not apply"; wrong=$$((wrong + 1)); continue; \
	  fi; \
	  files=$$(python3 scripts/design_files.py files | sed "s#^#$$copy/#; s# # $$copy/#g"); \
	  RTL_FILES="$$files" LP_SRC=$$copy BENCH_BUILD=$$copy/bench bash lowpower/run_bench.sh > $$copy/bench.log 2>&1; \
	  status=$$?; \
	  rm -rf $$copy/bench/obj; \
	  caught=$$(grep -E '^FAIL .* exit 0: BENCH FAIL' $$copy/bench.log | awk '{printf " %s", $$2}'); \
	  other=$$(grep -E '^FAIL ' $$copy/bench.log | grep -v -E ' exit 0: BENCH FAIL' | awk '{printf " %s", $$2}'); \
	  listed=$$(grep -c "^$$name " $(LP_SURVIVORS)); \
	  if grep -q '^build failed' $$copy/bench.log; then \
	    echo "WRONG   $$name: the bench did not build, see $$copy/bench.log"; wrong=$$((wrong + 1)); \
	  elif [ -n "$$other" ]; then \
	    echo "WRONG   $$name: runs ended without the bench's verdict:$$other"; wrong=$$((wrong + 1)); \
	  elif [ $$status -eq 0 ] || [ -z "$$caught" ]; then \
	    survived_count=$$((survived_count + 1)); \
	    if [ $$listed = 1 ]; then echo "survives $$name, listed: $$(grep "^$$name " $(LP_SURVIVORS) | cut -d' ' -f2-)"; \
	    else echo "WRONG   $$name survives every run and is not listed"; wrong=$$((wrong + 1)); fi; \
	  elif [ $$listed = 1 ]; then \
	    echo "WRONG   $$name is listed as a survivor but is caught by$$caught"; wrong=$$((wrong + 1)); \
	  else \
	    caught_count=$$((caught_count + 1)); echo "caught  $$name by$$caught"; \
	  fi; \
	done; \
	echo "$(words $(LP_MUTANTS)) mutants run: $$caught_count caught, $$survived_count survive, $$wrong wrong outcomes, in $$(( $$(date +%s) - start )) s"; \
	[ $$wrong -eq 0 ]
