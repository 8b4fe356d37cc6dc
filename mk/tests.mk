# Model self-tests, unit benches and the other search sizes

.PHONY: model-tests unit-tests sizes bench-faults

model-tests:
	@echo "== model self-tests"
	@python3 tests/test_model.py

# Each unit script prints 'N passed, N failed' and fails on a miss
unit-tests:
	@echo "== unit benches"
	@bash tests/unit/run_front.sh
	@bash tests/unit/run_back.sh
	@bash tests/unit/run_warp.sh

sizes:
	@echo "== workload at search half-ranges 2 and 4"
	@bash tests/run_sizes.sh

# Runs with a deliberate fault, each of which the testbench must fail
bench-faults:
	@echo "== testbench runs that must fail"
	@BENCH_BUILD=$(BUILD)/tb/faults bash tests/run_bench.sh --must-fail
