# Functional tests of release 1.1 on the patched copy

# Every target runs the copy's own scripts inside $(ECO_SRC), so the tests,
# cases and RTL are those of release 1.1. Build folders stay inside the copy.
ECO_FAULTS := $(sort $(wildcard eco/$(ECO_NAME)/faults/*.patch))
ECO_MUTANTS := $(sort $(wildcard eco/$(ECO_NAME)/mutants/*.patch))
ECO_FOURSTATE := $(ECO_CHECKS)/fourstate_rtl

.PHONY: eco-tests eco-model-tests eco-unit-tests eco-bench eco-sizes eco-bench-faults eco-fourstate-rtl \
  eco-marker-mutants

# eco-marker-mutants builds the bench eight times, over three minutes, so it runs
# only on its own
eco-tests: eco-model-tests eco-unit-tests eco-bench eco-sizes eco-bench-faults eco-fourstate-rtl

eco-model-tests: $(ECO_DESIGN)
	@echo "== model self-tests of release 1.1"
	@cd $(ECO_SRC) && python3 tests/test_model.py

eco-unit-tests: $(ECO_DESIGN)
	@echo "== unit benches of release 1.1"
	@cd $(ECO_SRC) && bash tests/unit/run_front.sh && bash tests/unit/run_back.sh && bash tests/unit/run_warp.sh

# The run list of the copy's design.json, and the runs that the script adds
eco-bench: $(ECO_DESIGN)
	@echo "== testbench runs of release 1.1"
	@cd $(ECO_SRC) && BENCH_BUILD=build/tb/bench bash tests/run_bench.sh

eco-sizes: $(ECO_DESIGN)
	@echo "== release 1.1 workload at search half-ranges 2 and 4"
	@cd $(ECO_SRC) && SIZES_BUILD=build/sizes bash tests/run_sizes.sh

# Each fault patch goes onto a fresh copy of the release 1.1 sources. Its
# leading lines name, after 'must fail with:', what the workload run's log
# must show. The copy's own fault runs must fail as well.
eco-bench-faults: $(ECO_DESIGN)
	@echo "== testbench runs of release 1.1 that must fail"
	@[ -n "$(ECO_FAULTS)" ] || { echo "no fault patch in eco/$(ECO_NAME)/faults"; exit 1; }
	@cd $(ECO_SRC) && BENCH_BUILD=build/tb/faults bash tests/run_bench.sh --must-fail
	@wrong=0; \
	for fault in $(ECO_FAULTS); do \
	  name=$$(basename $$fault .patch); copy=$(ECO_ROOT)/faults/$$name; \
	  echo "== fault $$name"; \
	  rm -rf $$copy; mkdir -p $$copy; \
	  (cd $(ECO_SRC) && tar -cf - $(ECO_COPIED)) | tar -xf - -C $$copy; \
	  if ! patch -p1 -d $$copy --no-backup-if-mismatch -s -F0 < $$fault; then \
	    echo "WRONG  $$name does not apply"; wrong=$$((wrong + 1)); continue; \
	  fi; \
	  wanted=$$(sed -n 's/^must fail with: //p' $$fault); \
	  if [ -z "$$wanted" ]; then echo "WRONG  $$name names no failure"; wrong=$$((wrong + 1)); continue; fi; \
	  (cd $$copy && BENCH_BUILD=build/tb/bench BENCH_RUNS="+test=workload" bash tests/run_bench.sh) > $$copy/bench.log 2>&1; \
	  status=$$?; \
	  log="$$copy/build/tb/bench/logs/test=workload.log"; \
	  grep -E '^(PASS|FAIL) ' $$copy/bench.log; \
	  if [ $$status -eq 0 ] || [ ! -f "$$log" ] || ! grep -v '^- ' "$$log" | tail -1 | grep -q '^BENCH FAIL'; then \
	    echo "WRONG  $$name: the bench did not fail"; wrong=$$((wrong + 1)); continue; \
	  fi; \
	  while IFS= read -r line; do \
	    if grep -E -m1 "$$line" "$$log"; then :; \
	    else echo "WRONG  $$name: no line matching '$$line'"; wrong=$$((wrong + 1)); fi; \
	  done <<< "$$wanted"; \
	done; \
	echo "$(words $(ECO_FAULTS)) faults run, $$wrong wrong outcomes"; \
	[ $$wrong -eq 0 ]

# Four-state reset check of the patched RTL with the patched reset case
eco-fourstate-rtl: $(ECO_DESIGN)
	@echo "== four-state simulation of the release 1.1 RTL"
	@rm -rf $(ECO_FOURSTATE)
	@mkdir -p $(ECO_FOURSTATE)
	@cd $(ECO_SRC) && python3 tests/fourstate/file_list.py rtl $(abspath $(ECO_FOURSTATE)) \
	  --bench tests/fourstate/fourstate_tb.sv
	@cd $(ECO_SRC) && $(call SIM4_RUN,$(abspath $(ECO_FOURSTATE))/files.f,fourstate_tb) \
	  +case=tests/cases/reset +phase=1 > $(abspath $(ECO_FOURSTATE))/sim.log 2>&1; \
	  echo "exit $$?" >> $(abspath $(ECO_FOURSTATE))/sim.log
	@grep -v '^edge [0-9]*: [0-9]* luma' $(ECO_FOURSTATE)/sim.log | grep -e '^edge' -e '^  ' -e 'results compared' -e '^FOURSTATE' || true
	@grep -q '^exit 0$$' $(ECO_FOURSTATE)/sim.log && grep -q '^FOURSTATE PASS$$' $(ECO_FOURSTATE)/sim.log \
	  && ! grep -q '^FOURSTATE FAIL' $(ECO_FOURSTATE)/sim.log \
	  || { echo "== four-state check of the release 1.1 RTL failed"; exit 1; }

# Each marker mutant goes onto a fresh copy of the release 1.1 sources, and
# the run list of the copy's design.json must fail on it. The same runs must
# first pass on the copy as it is. A run counts as catching a mutant only when
# the bench itself ends it in BENCH FAIL.
eco-marker-mutants: $(ECO_DESIGN)
	@echo "== marker mutants of release 1.1"
	@[ -n "$(ECO_MUTANTS)" ] || { echo "no mutant patch in eco/$(ECO_NAME)/mutants"; exit 1; }
	@start=$$(date +%s); \
	runs=$$(cd $(ECO_SRC) && python3 -c 'import json; print(";".join(json.load(open("design.json"))["bench"]["plusargs"]))') \
	  || { echo "cannot read the run list of $(ECO_SRC)/design.json"; exit 1; }; \
	echo "runs: $$runs"; \
	(cd $(ECO_SRC) && BENCH_BUILD=build/tb/mutants BENCH_RUNS="$$runs" bash tests/run_bench.sh) > $(ECO_ROOT)/mutants_reference.log 2>&1 \
	  || { grep -E '^(FAIL|build failed)' $(ECO_ROOT)/mutants_reference.log; echo "the runs fail on release 1.1 itself"; exit 1; }; \
	echo "release 1.1 as patched: $$(tail -1 $(ECO_ROOT)/mutants_reference.log)"; \
	wrong=0; \
	for mutant in $(ECO_MUTANTS); do \
	  name=$$(basename $$mutant .patch); copy=$(ECO_ROOT)/mutants/$$name; \
	  rm -rf $$copy; mkdir -p $$copy; \
	  (cd $(ECO_SRC) && tar -cf - $(ECO_COPIED)) | tar -xf - -C $$copy; \
	  if ! patch -p1 -d $$copy --no-backup-if-mismatch -s -F0 < $$mutant; then \
	    echo "WRONG   $$name does not apply"; wrong=$$((wrong + 1)); continue; \
	  fi; \
	  (cd $$copy && BENCH_BUILD=build/tb/bench BENCH_RUNS="$$runs" bash tests/run_bench.sh) > $$copy/bench.log 2>&1; \
	  status=$$?; \
	  rm -rf $$copy/build/tb/bench/obj; \
	  caught=$$(grep -E '^FAIL .* exit 0: BENCH FAIL' $$copy/bench.log | awk '{printf " %s", $$2}'); \
	  other=$$(grep -E '^FAIL ' $$copy/bench.log | grep -v -E ' exit 0: BENCH FAIL' | awk '{printf " %s", $$2}'); \
	  if grep -q '^build failed' $$copy/bench.log; then \
	    echo "WRONG   $$name: the bench did not build, see $$copy/bench.log"; wrong=$$((wrong + 1)); \
	  elif [ -n "$$other" ]; then \
	    echo "WRONG   $$name: runs ended without the bench's verdict:$$other"; wrong=$$((wrong + 1)); \
	  elif [ $$status -eq 0 ] || [ -z "$$caught" ]; then \
	    echo "WRONG   $$name survives every run"; wrong=$$((wrong + 1)); \
	  else \
	    echo "caught  $$name by$$caught"; \
	  fi; \
	done; \
	echo "$(words $(ECO_MUTANTS)) mutants run, $$wrong wrong outcomes, in $$(( $$(date +%s) - start )) s"; \
	[ $$wrong -eq 0 ]
