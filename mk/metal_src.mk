# Release 1.6: the sources and functional tests of the metal-only fix

# Its sources are release 1.5's copy with the fix's patches (eco/range_end/
# *.patch: the range-end rule in the RTL, the model and the documents)
# applied on top, and the level's cases in place of release 1.1's. Every
# build folder of the tests lies in build/metal/tests or build/metal/checks.
METAL_ROOT := $(BUILD)/metal
METAL_SRC := $(METAL_ROOT)/src
METAL_PATCHES := $(sort $(wildcard eco/range_end/*.patch))
METAL_DESIGN := $(METAL_ROOT)/design.json
METAL_STAMPS := $(METAL_ROOT)/stamps
METAL_RTL = $(addprefix $(METAL_SRC)/,$(shell python3 scripts/design_files.py files 2>/dev/null))
METAL_SIGNOFF_CONFIG := signoff/$(TOP)_metal.toml
METAL_CASES := eco/range_end/cases
METAL_SIZES := eco/range_end/sizes
METAL_OWN_CASES := eco/range_end/own_cases
METAL_TESTS := $(METAL_ROOT)/tests
METAL_CHECKS := $(METAL_ROOT)/checks

# mk/spare.mk is read after this file, so the base's paths are spelt out here
METAL_BASE_SRC := $(BUILD)/spare/src
METAL_BASE_DESIGN := $(BUILD)/spare/design.json

.PHONY: metal-src metal-design

metal-src: $(METAL_STAMPS)/copy
metal-design: $(METAL_DESIGN)

# The base's description names paths alone, so the stamp takes the content of
# the base's copy as well
$(METAL_STAMPS)/src: $(METAL_BASE_DESIGN) $(METAL_PATCHES) FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$; { sha256sum $(filter-out FORCE,$^); \
	  (cd $(METAL_BASE_SRC) && find . -type f -not -path './build/*' -not -path '*/__pycache__/*' | LC_ALL=C sort | xargs sha256sum); } > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

$(METAL_STAMPS)/cases: $(METAL_STAMPS)/copy \
  $(shell find $(METAL_CASES) $(METAL_SIZES) -type f 2>/dev/null | LC_ALL=C sort) \
  scripts/eco_design.py scripts/lp_design.py scripts/h2_cases.py FORCE
	$(write_stamp)

# Release 1.5's copy with the fix's patches applied in name order, no fuzz
$(METAL_STAMPS)/copy: $(METAL_STAMPS)/src
	@echo "== release 1.6 sources in $(METAL_SRC)"
	@rm -rf $(METAL_SRC)
	@mkdir -p $(METAL_SRC)
	@cp -a $(METAL_BASE_SRC)/. $(METAL_SRC)/
	@for patch in $(METAL_PATCHES); do \
	  patch -p1 -d $(METAL_SRC) --no-backup-if-mismatch -s -F0 < $$patch \
	    || { echo "== $$patch does not apply"; exit 1; }; \
	  echo "applied $$patch"; \
	done
	@cp $< $@

# The level's cases over release 1.1's in the copy, and the level's design
# description, which differs from the project's design.json in its paths alone.
# The workloads at half-ranges 2 and 4 stand apart, since the copy's case check
# takes one half-range.
$(METAL_DESIGN): $(METAL_STAMPS)/cases
	@python3 scripts/h2_cases.py --cases $(METAL_CASES) --copy $(METAL_SRC) --range 3
	@for folder in $(METAL_SIZES)/*/; do \
	  name=$$(basename $$folder); rm -rf $(METAL_SRC)/tests/cases/$$name; \
	  cp -a $$folder $(METAL_SRC)/tests/cases/$$name; \
	done
	@python3 scripts/eco_design.py $(METAL_SRC) $@.tmp
	@python3 scripts/lp_design.py --project design.json --level $@.tmp --copy $(METAL_SRC)
	@mv $@.tmp $@

$(METAL_RTL): $(METAL_STAMPS)/copy ;

.PHONY: metal-tests metal-cases metal-model-tests metal-bench metal-directed metal-own-bench metal-fourstate-rtl \
  metal-range-end-gates metal-sizes metal-unit-back metal-tests-broken metal-signoff-quick

metal-tests: metal-cases metal-model-tests metal-range-end-gates metal-bench metal-directed metal-own-bench \
  metal-unit-back metal-sizes metal-fourstate-rtl

# RTL under test: the level's copy, or the rtl/ of another tree (release 1.5's
# copy, or a copy with a fault) run with the level's tests and cases
METAL_RTL_FROM ?= $(METAL_SRC)
METAL_TREE := $(if $(filter $(METAL_SRC),$(METAL_RTL_FROM)),$(METAL_SRC),$(METAL_TESTS)/other)
define metal_tree
	@if [ "$(METAL_TREE)" != "$(METAL_SRC)" ]; then \
	  rm -rf $(METAL_TREE) && mkdir -p $(METAL_TREE) && cp -a $(METAL_SRC)/. $(METAL_TREE)/ \
	  && rm -rf $(METAL_TREE)/rtl && cp -a $(METAL_RTL_FROM)/rtl $(METAL_TREE)/rtl \
	  && echo "RTL under test from $(METAL_RTL_FROM)"; \
	fi
endef
METAL_TREE_RTL = $(addprefix $(abspath $(METAL_TREE))/,$(shell python3 scripts/design_files.py files 2>/dev/null))

# Write every case again in the build folder, and fail where the committed
# ones or the README's figures differ
METAL_CASES_CHECK := $(METAL_TESTS)/cases_check
METAL_CASES_COMMITTED ?= $(METAL_CASES)
METAL_OWN_CASES_COMMITTED ?= $(METAL_OWN_CASES)

metal-cases: $(METAL_STAMPS)/copy
	@echo "== the level's cases written again"
	@rm -rf $(METAL_CASES_CHECK)
	@mkdir -p $(METAL_CASES_CHECK)/cases $(METAL_CASES_CHECK)/sizes $(METAL_CASES_CHECK)/own_cases
	@cp $(METAL_CASES_COMMITTED)/README.rst $(METAL_CASES_CHECK)/cases/
	@cp $(METAL_OWN_CASES_COMMITTED)/README.rst $(METAL_CASES_CHECK)/own_cases/
	@cp eco/range_end/README.rst $(METAL_CASES_CHECK)/README.rst
	@start=$$(date +%s); \
	METAL_SRC=$(METAL_SRC) METAL_BASE_CASES=$(METAL_BASE_SRC)/tests/cases python3 eco/range_end/gen_cases.py \
	  --cases $(METAL_CASES_CHECK)/cases --sizes $(METAL_CASES_CHECK)/sizes \
	  --own-cases $(METAL_CASES_CHECK)/own_cases --readme $(METAL_CASES_CHECK)/README.rst \
	  > $(METAL_CASES_CHECK)/generate.log 2>&1 \
	  || { tail -20 $(METAL_CASES_CHECK)/generate.log; echo "== the case generator failed"; exit 1; }; \
	grep -c -E '^(case|own case) ' $(METAL_CASES_CHECK)/generate.log | sed 's/$$/ cases written/'; \
	diff -r -q --no-dereference $(METAL_CASES_COMMITTED) $(METAL_CASES_CHECK)/cases \
	  && diff -r -q --no-dereference $(METAL_SIZES) $(METAL_CASES_CHECK)/sizes \
	  && diff -r -q --no-dereference $(METAL_OWN_CASES_COMMITTED) $(METAL_CASES_CHECK)/own_cases \
	  && diff -q eco/range_end/README.rst $(METAL_CASES_CHECK)/README.rst \
	  || { echo "== the committed cases differ from the generator's, see $(METAL_CASES_CHECK)"; exit 1; }; \
	echo "== the committed cases and figures are the generator's, in $$(( $$(date +%s) - start )) s"

# The copy's model self-tests, with the rule and its counts
METAL_MODEL_FROM ?= $(METAL_SRC)

metal-model-tests: $(METAL_STAMPS)/copy
	@echo "== model self-tests of release 1.6"
	@rm -rf $(METAL_TESTS)/model_tests
	@mkdir -p $(METAL_TESTS)/model_tests
	@cp -a $(METAL_SRC)/tests $(METAL_MODEL_FROM)/model $(METAL_TESTS)/model_tests/
	@cd $(METAL_TESTS)/model_tests && python3 tests/test_model.py

# The range-end compare of the RTL against its two-gate form, on every value of the offset register
METAL_GATES := $(METAL_CHECKS)/range_end_gates

metal-range-end-gates: $(METAL_DESIGN)
	$(metal_tree)
	@echo "== the range-end compare against b0 & (b2 ^ b1) on all eight offsets"
	@rm -rf $(METAL_GATES)
	@mkdir -p $(METAL_GATES)
	@printf '%s\n' $(abspath $(METAL_TREE))/rtl/rhe_pkg.sv $(abspath $(METAL_TREE))/rtl/rhe_search.sv \
	  $(abspath eco/range_end/range_end_gates_tb.sv) > $(METAL_GATES)/files.f
	@$(call SIM4_RUN,$(METAL_GATES)/files.f,range_end_gates_tb) > $(METAL_GATES)/sim.log 2>&1; \
	  echo "exit $$?" >> $(METAL_GATES)/sim.log
	@grep -e '^offset' -e '^GATES' $(METAL_GATES)/sim.log || true
	@grep -q '^exit 0$$' $(METAL_GATES)/sim.log && grep -q '^GATES PASS$$' $(METAL_GATES)/sim.log \
	  || { echo "== the range-end compare and its two-gate form disagree, see $(METAL_GATES)/sim.log"; exit 1; }

# Release 1.1's bench: the run list of the copy's design.json and the runs that its runner adds
METAL_BENCH_RUNS ?=

metal-bench: $(METAL_DESIGN)
	$(metal_tree)
	@echo "== release 1.1's testbench runs on release 1.6"
	@start=$$(date +%s); \
	cd $(METAL_TREE) && RTL_FILES="$(METAL_TREE_RTL) $$(ls $$PWD/tests/models/*.sv | tr '\n' ' ')" \
	  BENCH_BUILD=$(abspath $(METAL_TESTS))/bench$(if $(filter $(METAL_SRC),$(METAL_TREE)),,_other) \
	  BENCH_RUNS="$(METAL_BENCH_RUNS)" bash tests/run_bench.sh | grep -v '^      FIGURE latency_'; \
	status=$$?; echo "== release 1.1's testbench on release 1.6 took $$(( $$(date +%s) - start )) s"; exit $$status

# The directed cases on both benches, where every run must pass; then on
# release 1.5's RTL, where release 1.1's bench must fail every run at a
# result that the rule sets to conf 0, and on a copy of the fix that zeroes
# every minimum beside a cost of 17, where it must fail at a result that keeps
# its confidence
METAL_DIRECTED_CASES := range_end_conf_min_0 range_end_conf_min_96
METAL_DIRECTED_RUNS := +test=frame +case=range_end_conf_min_0;+test=frame +case=range_end_conf_min_96
METAL_FAULTS := $(sort $(wildcard eco/range_end/faults/*.patch))

metal-directed: $(METAL_DESIGN)
	@echo "== directed runs of the range-end rule"
	@start=$$(date +%s); \
	runs="$(METAL_DIRECTED_RUNS)"; \
	(cd $(METAL_SRC) && RTL_FILES="$(abspath $(METAL_RTL)) $$(ls $$PWD/tests/models/*.sv | tr '\n' ' ')" \
	  BENCH_BUILD=$(abspath $(METAL_TESTS))/bench BENCH_RUNS="$$runs" bash tests/run_bench.sh) || exit 1; \
	RTL_FILES="$(METAL_RTL)" LP_SRC=$(METAL_SRC) BENCH_BUILD=$(METAL_TESTS)/own_bench \
	  BENCH_PLUSARGS="+case_dir=$(METAL_OWN_CASES)" BENCH_RUNS="$$runs" bash lowpower/run_bench.sh || exit 1; \
	wrong=0; \
	must_fail() { \
	  label=$$1; rtl=$$2; wanted=$$3; \
	  echo "== the same runs on $$label"; \
	  (cd $(METAL_SRC) && RTL_FILES="$$rtl $$(ls $$PWD/tests/models/*.sv | tr '\n' ' ')" \
	    BENCH_BUILD=$(abspath $(METAL_TESTS))/bench_$$label BENCH_RUNS="$$runs" bash tests/run_bench.sh) \
	    > $(METAL_TESTS)/directed_$$label.log 2>&1 && { echo "WRONG  the runs passed on $$label"; return 1; }; \
	  grep -E '^(PASS|FAIL) ' $(METAL_TESTS)/directed_$$label.log | cut -c1-60; \
	  for case in $(METAL_DIRECTED_CASES); do \
	    log=$(METAL_TESTS)/bench_$$label/logs/test=frame,case=$$case.log; \
	    line=$$(grep -E -m1 "^BENCH FAIL: phase 0 result [0-9]+: got $$wanted" $$log) \
	      || { echo "WRONG  $$case on $$label did not fail as it must, see $$log"; return 1; }; \
	    echo "fails as it must  $$case: $$(echo "$$line" | cut -c1-180)"; \
	  done; \
	}; \
	must_fail release_1_5 "$(abspath $(addprefix $(METAL_BASE_SRC)/,$(shell python3 scripts/design_files.py files)))" \
	  '[0-9a-f]+ \(height -?[0-9]+ conf [1-9][0-9]* .*expected [0-9a-f]+ \(height -?[0-9]+ conf 0 ' \
	  || wrong=$$((wrong + 1)); \
	for fault in $(METAL_FAULTS); do \
	  name=$$(basename $$fault .patch); copy=$(METAL_TESTS)/faults/$$name; \
	  rm -rf $$copy; mkdir -p $$copy; cp -a $(METAL_SRC)/rtl $$copy/; \
	  patch -p1 -d $$copy --no-backup-if-mismatch -s -F0 < $$fault \
	    || { echo "WRONG  $$name does not apply"; wrong=$$((wrong + 1)); continue; }; \
	  wanted=$$(sed -n 's/^must fail with: //p' $$fault); \
	  [ -n "$$wanted" ] || { echo "WRONG  $$name names no failure"; wrong=$$((wrong + 1)); continue; }; \
	  must_fail $$name "$(addprefix $(abspath $(METAL_TESTS))/faults/$$name/,$(shell python3 scripts/design_files.py files))" \
	    "$$wanted" || wrong=$$((wrong + 1)); \
	done; \
	echo "== directed runs took $$(( $$(date +%s) - start )) s, $$wrong wrong outcomes"; \
	[ $$wrong -eq 0 ]

# Release 1.3's own bench with the level's request lists: its twelve sign-off runs and its two own
metal-own-bench: $(METAL_DESIGN)
	$(metal_tree)
	@echo "== the low-power testbench on release 1.6"
	@start=$$(date +%s); \
	RTL_FILES="$(METAL_TREE_RTL)" LP_SRC=$(METAL_TREE) \
	  BENCH_BUILD=$(METAL_TESTS)/own_bench$(if $(filter $(METAL_SRC),$(METAL_TREE)),,_other) \
	  BENCH_PLUSARGS="+case_dir=$(METAL_OWN_CASES)" bash lowpower/run_bench.sh; \
	status=$$?; echo "== the low-power testbench on release 1.6 took $$(( $$(date +%s) - start )) s"; exit $$status

# The back-end unit bench with its vectors written again by the level's model
metal-unit-back: $(METAL_DESIGN)
	$(metal_tree)
	@echo "== back-end unit bench of release 1.6"
	@cd $(METAL_TREE) && BACK_BUILD=$(abspath $(METAL_TESTS))/unit_back$(if $(filter $(METAL_SRC),$(METAL_TREE)),,_other) \
	  bash tests/unit/run_back.sh

# Release 1.1's workload at half-ranges 2 and 4, where the rule compares with +H and -H of that size
metal-sizes: $(METAL_DESIGN)
	$(metal_tree)
	@echo "== release 1.6 workload at search half-ranges 2 and 4"
	@cd $(METAL_TREE) && SIZES_BUILD=$(abspath $(METAL_TESTS))/sizes$(if $(filter $(METAL_SRC),$(METAL_TREE)),,_other) \
	  bash tests/run_sizes.sh

# Four-state reset check of the level's RTL with the level's reset case
METAL_FOURSTATE := $(METAL_CHECKS)/fourstate_rtl$(if $(filter $(METAL_SRC),$(METAL_TREE)),,_other)

metal-fourstate-rtl: $(METAL_DESIGN)
	$(metal_tree)
	@echo "== four-state simulation of the release 1.6 RTL"
	@rm -rf $(METAL_FOURSTATE)
	@mkdir -p $(METAL_FOURSTATE)
	@cd $(METAL_TREE) && python3 tests/fourstate/file_list.py rtl $(abspath $(METAL_FOURSTATE)) \
	  --bench tests/fourstate/fourstate_tb.sv
	@cd $(METAL_TREE) && $(call SIM4_RUN,$(abspath $(METAL_FOURSTATE))/files.f,fourstate_tb) \
	  +case=tests/cases/reset +phase=1 > $(abspath $(METAL_FOURSTATE))/sim.log 2>&1; \
	  echo "exit $$?" >> $(abspath $(METAL_FOURSTATE))/sim.log
	@grep -v '^edge [0-9]*: [0-9]* luma' $(METAL_FOURSTATE)/sim.log \
	  | grep -e '^edge' -e '^  ' -e 'results compared' -e '^FOURSTATE' || true
	@grep -q '^exit 0$$' $(METAL_FOURSTATE)/sim.log && grep -q '^FOURSTATE PASS$$' $(METAL_FOURSTATE)/sim.log \
	  && ! grep -q '^FOURSTATE FAIL' $(METAL_FOURSTATE)/sim.log \
	  || { echo "== four-state check of the release 1.6 RTL failed"; exit 1; }

# Each check above on a bad input, which it must fail with the line given.
# metal-directed holds its own runs on release 1.5's RTL and on the faults.
METAL_BROKEN := $(METAL_TESTS)/broken

metal-tests-broken: $(METAL_DESIGN)
	@echo "== the level's checks on bad inputs"
	@rm -rf $(METAL_BROKEN)
	@mkdir -p $(METAL_BROKEN)
	@cp -a $(METAL_CASES) $(METAL_BROKEN)/cases
	@sed -i '1s/.*/00000000000000000000000000000000/' $(METAL_BROKEN)/cases/range_end_conf_min_0/expect_p0.hex
	@wrong=0; \
	check() { \
	  name=$$1; wanted=$$2; shift 2; \
	  if $(MAKE) --no-print-directory "$$@" > $(METAL_BROKEN)/$$name.log 2>&1; then \
	    echo "WRONG  $$name passed a bad input"; wrong=$$((wrong + 1)); \
	  elif grep -q -E "$$wanted" $(METAL_BROKEN)/$$name.log; then \
	    echo "fails as it must  $$name: $$(grep -m1 -E "$$wanted" $(METAL_BROKEN)/$$name.log | cut -c1-160)"; \
	  else \
	    echo "WRONG  $$name failed without a line matching '$$wanted'"; wrong=$$((wrong + 1)); \
	  fi; \
	}; \
	base=METAL_RTL_FROM=$(METAL_BASE_SRC); \
	check cases 'differ from the generator' metal-cases METAL_CASES_COMMITTED=$(METAL_BROKEN)/cases; \
	check model-tests 'FAIL test_search_range_end' metal-model-tests METAL_MODEL_FROM=$(METAL_BASE_SRC); \
	check range-end-gates 'disagree' metal-range-end-gates $$base; \
	check bench 'FAIL  test=workload .*BENCH FAIL' metal-bench $$base METAL_BENCH_RUNS=+test=workload; \
	check own-bench 'FAIL  test=workload .*BENCH FAIL' metal-own-bench $$base; \
	check unit-back '^seed [0-9]+ failed' metal-unit-back $$base; \
	check sizes 'FAIL  test=workload .*BENCH FAIL' metal-sizes $$base; \
	check fourstate-rtl 'four-state check of the release 1.6 RTL failed' metal-fourstate-rtl $$base; \
	echo "8 checks run on bad inputs, $$wrong wrong outcomes"; \
	[ $$wrong -eq 0 ]

# Sign-off of the level's lock, design and benches
metal-signoff-quick: $(METAL_DESIGN)
	@echo "== sign-off of the level's lock, design and benches"
	signoff run $(METAL_SIGNOFF_CONFIG) --only lock,design,bench --out $(METAL_ROOT)/signoff_quick
