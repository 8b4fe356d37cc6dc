# Functional tests of release 1.4 at search half-range 2

# Release 1.1's bench runs from the level's copy, whose tests/cases hold the
# level's cases once make h2-design has copied them there. Release 1.3's own
# bench runs from the root through derivative/run_bench.sh. Every build
# folder lies in build/h2/tests.
H2_TESTS := $(H2_ROOT)/tests
H2_OWN_CASES := derivative/own_cases
# A bad input for the checks below names other folders here
H2_TEST_CASES ?= $(H2_CASES)
H2_TEST_OWN_CASES ?= $(H2_OWN_CASES)
H2_CASES_COMMITTED ?= $(H2_CASES)
H2_OWN_CASES_COMMITTED ?= $(H2_OWN_CASES)
H2_BENCH_RUNS ?=
H2_BENCH_PLUSARGS ?=
H2_DIRECTED_SRC ?= $(H2_SRC)
H2_SURVIVORS ?= derivative/mutants/survivors.txt
H2_MUTANTS ?= $(sort $(wildcard lowpower/mutants/*.patch))

.PHONY: h2-tests h2-cases h2-model-tests h2-bench h2-directed h2-own-bench h2-reuse-mutants h2-tests-broken

# The mutants take about six minutes, so they run only on their own
h2-tests: h2-cases h2-model-tests h2-bench h2-directed h2-own-bench

# Write every case again in the build folder, and fail where the committed ones differ
H2_CASES_CHECK := $(H2_TESTS)/cases_check

h2-cases: $(H2_STAMPS)/copy
	@echo "== the level's cases written again at half-range 2"
	@rm -rf $(H2_CASES_CHECK)
	@mkdir -p $(H2_CASES_CHECK)/cases $(H2_CASES_CHECK)/own_cases
	@cp $(H2_CASES_COMMITTED)/README.rst $(H2_CASES_CHECK)/cases/
	@cp $(H2_OWN_CASES_COMMITTED)/README.rst $(H2_CASES_CHECK)/own_cases/
	@start=$$(date +%s); \
	H2_SRC=$(H2_SRC) python3 derivative/gen_cases.py --cases $(H2_CASES_CHECK)/cases \
	  --own-cases $(H2_CASES_CHECK)/own_cases > $(H2_CASES_CHECK)/generate.log 2>&1 \
	  || { tail -20 $(H2_CASES_CHECK)/generate.log; echo "== the case generator failed"; exit 1; }; \
	grep -c -E '^(case|own case) ' $(H2_CASES_CHECK)/generate.log | sed 's/$$/ cases written/'; \
	diff -r -q --no-dereference $(H2_CASES_COMMITTED) $(H2_CASES_CHECK)/cases \
	  && diff -r -q --no-dereference $(H2_OWN_CASES_COMMITTED) $(H2_CASES_CHECK)/own_cases \
	  || { echo "== the committed cases differ from the generator's, see $(H2_CASES_CHECK)"; exit 1; }; \
	echo "== the committed cases are the generator's, in $$(( $$(date +%s) - start )) s"

# The copy's model self-tests, then the level's cases against the model
h2-model-tests: $(H2_STAMPS)/copy
	@echo "== model self-tests of release 1.4"
	@cd $(H2_SRC) && python3 tests/test_model.py
	@echo "== the level's cases against the model at half-range 2"
	@H2_SRC=$(H2_SRC) python3 derivative/test_cases.py --cases $(H2_TEST_CASES) --own-cases $(H2_TEST_OWN_CASES)

# Release 1.1's bench: the run list of the copy's design.json and the runs that its runner adds
h2-bench: $(H2_DESIGN)
	@echo "== release 1.1's testbench runs on release 1.4"
	@start=$$(date +%s); \
	cd $(H2_SRC) && BENCH_BUILD=$(abspath $(H2_TESTS))/bench BENCH_RUNS="$(H2_BENCH_RUNS)" \
	  BENCH_PLUSARGS="$(H2_BENCH_PLUSARGS)" bash tests/run_bench.sh | grep -v '^      FIGURE latency_'; \
	status=$$?; echo "== release 1.1's testbench on release 1.4 took $$(( $$(date +%s) - start )) s"; exit $$status

# The band window cut short on both benches, and their resets, with the
# model's trace of the cut; release 1.1's bench checks in every run that the
# first beats offered after a reset are taken at the first edge the ports allow
H2_DIRECTED_RUNS := +test=frame +case=band_window;+test=reset +reset_edges=5
H2_DIRECTED_OWN_RUNS := +test=frame +case=band_window;+test=reset_repeat;+test=scan_shift

h2-directed: $(H2_DESIGN)
	@echo "== directed runs at half-range 2"
	@start=$$(date +%s); \
	H2_SRC=$(H2_SRC) python3 derivative/test_cases.py --only band_window --cases $(H2_TEST_CASES) \
	  --own-cases $(H2_TEST_OWN_CASES) || exit 1; \
	(cd $(H2_DIRECTED_SRC) && BENCH_BUILD=$(abspath $(H2_TESTS))/$(if $(filter $(H2_SRC),$(H2_DIRECTED_SRC)),bench,bench_other) \
	  BENCH_RUNS="$(H2_DIRECTED_RUNS)" BENCH_PLUSARGS="+case_dir=$(abspath $(H2_SRC))/tests/cases" \
	  bash tests/run_bench.sh) || exit 1; \
	H2_OWN_CASES=$(H2_TEST_OWN_CASES) BENCH_BUILD=$(H2_TESTS)/own_bench BENCH_RUNS="$(H2_DIRECTED_OWN_RUNS)" \
	  bash derivative/run_bench.sh || exit 1; \
	echo "== directed runs took $$(( $$(date +%s) - start )) s"

# Release 1.3's own bench at half-range 2: its twelve sign-off runs and its two own
h2-own-bench: $(H2_DESIGN)
	@echo "== the low-power testbench on release 1.4"
	@start=$$(date +%s); \
	H2_OWN_CASES=$(H2_TEST_OWN_CASES) BENCH_BUILD=$(H2_TESTS)/own_bench bash derivative/run_bench.sh; \
	status=$$?; echo "== the low-power testbench on release 1.4 took $$(( $$(date +%s) - start )) s"; exit $$status

# Release 1.3's reuse mutants on the level's RTL, with the level's own survivors
h2-reuse-mutants: $(H2_DESIGN)
	@echo "== reuse mutants of release 1.3 on release 1.4"
	@H2_SURVIVORS=$(H2_SURVIVORS) H2_MUTANTS="$(H2_MUTANTS)" MUTANTS_BUILD=$(H2_TESTS)/mutants \
	  bash derivative/run_mutants.sh

# Each check above on a bad input, which it must fail with the line given
H2_BROKEN := $(H2_TESTS)/broken

h2-tests-broken: $(H2_DESIGN)
	@echo "== the level's checks on bad inputs"
	@rm -rf $(H2_BROKEN)
	@mkdir -p $(H2_BROKEN)
	@cp -a $(H2_CASES) $(H2_BROKEN)/cases
	@sed -i '1s/.*/00000000000000000000000000000000/' $(H2_BROKEN)/cases/frame/expect_p0.hex
	@: > $(H2_BROKEN)/no_survivors.txt
	@wrong=0; \
	check() { \
	  name=$$1; wanted=$$2; shift 2; \
	  if $(MAKE) --no-print-directory "$$@" > $(H2_BROKEN)/$$name.log 2>&1; then \
	    echo "WRONG  $$name passed a bad input"; wrong=$$((wrong + 1)); \
	  elif grep -q -E "$$wanted" $(H2_BROKEN)/$$name.log; then \
	    echo "fails as it must  $$name: $$(grep -m1 -E "$$wanted" $(H2_BROKEN)/$$name.log)"; \
	  else \
	    echo "WRONG  $$name failed without a line matching '$$wanted'"; wrong=$$((wrong + 1)); \
	  fi; \
	}; \
	check cases 'differ from the generator' h2-cases H2_CASES_COMMITTED=$(H2_BROKEN)/cases; \
	check model-tests 'made for half-range 3' h2-model-tests H2_TEST_CASES=$(LP_SRC)/tests/cases; \
	check bench 'FAIL  test=frame .*BENCH FAIL' h2-bench H2_BENCH_RUNS=+test=frame \
	  H2_BENCH_PLUSARGS=+case_dir=$(abspath $(LP_SRC))/tests/cases; \
	check directed 'FAIL  test=frame,case=band_window .*BENCH FAIL' h2-directed H2_DIRECTED_SRC=$(LP_SRC); \
	check own-bench 'requests 8 banks, not 6' h2-own-bench H2_TEST_OWN_CASES=lowpower/cases; \
	check reuse-mutants 'WRONG   02-reset-keeps-held survives every run and is not listed' h2-reuse-mutants \
	  H2_SURVIVORS=$(H2_BROKEN)/no_survivors.txt H2_MUTANTS=lowpower/mutants/02-reset-keeps-held.patch; \
	echo "6 checks run on bad inputs, $$wrong wrong outcomes"; \
	[ $$wrong -eq 0 ]

# Release 1.3's bench with every X of the RTL given a random value, as the
# sign-off command's runs give it, from three seeds. At six banks a point
# without a valid centre row once turned the rotation past the last bank and
# read a bank at random (derivative/04-rtl-band-count.patch).
H2_RANDOM_X_RUNS := +test=slot_bits +verilator+seed+1;+test=slot_bits +verilator+seed+2;+test=slot_bits +verilator+seed+3;+test=frame +case=band_window +verilator+seed+1;+test=frame +case=band_window +verilator+seed+2;+test=frame +case=band_window +verilator+seed+3
H2_RANDOM_X_RTL ?=

.PHONY: h2-random-x h2-random-x-broken
h2-random-x: $(H2_DESIGN)
	@echo "== the low-power testbench on release 1.4 with random values for X"
	@$(if $(H2_RANDOM_X_RTL),RTL_FILES="$(H2_RANDOM_X_RTL)") BENCH_BUILD_FLAGS="--x-initial unique --x-assign unique" \
	  H2_OWN_CASES=$(H2_TEST_OWN_CASES) BENCH_BUILD=$(H2_TESTS)/random_x$(if $(H2_RANDOM_X_RTL),_other) \
	  BENCH_RUNS="$(H2_RANDOM_X_RUNS)" bash derivative/run_bench.sh

# The same runs must fail on the level's RTL without the rotation fix
H2_UNFIXED := $(H2_TESTS)/unfixed

h2-random-x-broken: $(H2_DESIGN)
	@echo "== random values for X on release 1.4 without the rotation fix"
	@rm -rf $(H2_UNFIXED)
	@mkdir -p $(H2_UNFIXED)
	@cp -a $(H2_SRC)/rtl $(H2_UNFIXED)/
	@patch -R -p1 -d $(H2_UNFIXED) --no-backup-if-mismatch -s -F0 < derivative/04-rtl-band-count.patch
	@if $(MAKE) --no-print-directory h2-random-x \
	    H2_RANDOM_X_RTL="$(addprefix $(H2_UNFIXED)/,$(shell python3 scripts/design_files.py files))" \
	    > $(H2_UNFIXED)/runs.log 2>&1; then \
	  echo "the runs passed on the unfixed RTL"; exit 1; \
	fi
	@grep -E '^(PASS|FAIL) ' $(H2_UNFIXED)/runs.log | cut -c1-110
	@grep -q '^FAIL  test=slot_bits' $(H2_UNFIXED)/runs.log
	@echo "The runs failed on the unfixed RTL, as they should"
