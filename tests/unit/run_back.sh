#!/usr/bin/env bash
# Build and run the back-end unit testbench in Verilator

set -u
cd "$(dirname "$0")/../.."

build=${BACK_BUILD:-build/back/unit}
seeds=${BACK_SEEDS:-"1 2 3 4 5 6"}
clock_gate=${CLOCK_GATE_FILES:-"rtl/rhe_clock_gate.sv tests/models/ICGx1_ASAP7_75t_L.sv"}
sources="rtl/rhe_pkg.sv $clock_gate rtl/rhe_search.sv rtl/rhe_triangulate.sv rtl/rhe_filter.sv
  rtl/rhe_output.sv rtl/rhe_back.sv tests/unit/rhe_back_tb.sv"

passed=0
failed=0

# Check the inputs
for file in $sources tests/cases/unit_back/points.hex; do
  if [ ! -f "$file" ]; then
    echo "missing $file"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

# Build once
echo "building the back-end testbench in $build"
mkdir -p "$build"
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --threads 1 \
    --top-module rhe_back_tb -Mdir "$build" -o rhe_back_tb $sources > "$build/build.log" 2>&1; then
  tail -20 "$build/build.log"
  echo "build failed, see $build/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

# Run every seed
for seed in $seeds; do
  log="$build/seed_$seed.log"
  echo "running seed $seed"
  timeout 120 "$build/rhe_back_tb" "+seed=$seed" > "$log" 2>&1
  status=$?
  grep -E '^(FAIL|seed|[0-9]+ results|stalls|frames)' "$log" | head -25
  line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -1)
  if [ $status -ne 0 ] || [ -z "$line" ] || ! grep -q '^BENCH PASS$' "$log" || grep -q '^BENCH FAIL$' "$log"; then
    if [ -n "$line" ]; then
      passed=$((passed + $(echo "$line" | cut -d' ' -f1)))
      failed=$((failed + $(echo "$line" | cut -d' ' -f3)))
    fi
    echo "seed $seed failed (exit $status), see $log"
    failed=$((failed + 1))
  else
    passed=$((passed + $(echo "$line" | cut -d' ' -f1)))
    failed=$((failed + $(echo "$line" | cut -d' ' -f3)))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
