#!/usr/bin/env bash
# Build and run the warp unit testbenches in Verilator

set -u
cd "$(dirname "$0")/../.."

build=${WARP_BUILD:-build/warp/unit}
seeds=${WARP_SEEDS:-"1 2 3"}
clock_gate=${CLOCK_GATE_FILES:-"rtl/rhe_clock_gate.sv tests/models/ICGx1_ASAP7_75t_L.sv"}
units="rtl/rhe_recip.sv rtl/rhe_plane.sv rtl/rhe_warp.sv"

passed=0
failed=0

# Add up the closing line of one run
count_run() {
  local log=$1
  local status=$2
  local line
  line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -1)
  grep -E '^(FAIL|frame .*reset|cycles|reciprocal|warp unit)' "$log" | head -12
  if [ -n "$line" ]; then
    passed=$((passed + $(echo "$line" | cut -d' ' -f1)))
    failed=$((failed + $(echo "$line" | cut -d' ' -f3)))
  fi
  if [ "$status" -ne 0 ] || [ -z "$line" ]; then
    echo "run failed (exit $status), see $log"
    failed=$((failed + 1))
  fi
}

# Build one testbench; $1 is the build folder, $2 the top, the rest the sources
build_bench() {
  local dir=$1
  local top=$2
  shift 2
  mkdir -p "$dir"
  echo "building $top in $dir"
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --threads 1 \
      --top-module "$top" -Mdir "$dir" -o "$top" "$@" > "$dir/build.log" 2>&1; then
    tail -20 "$dir/build.log"
    echo "build failed, see $dir/build.log"
    failed=$((failed + 1))
    return 1
  fi
}

# Check the inputs
for file in rtl/rhe_pkg.sv $clock_gate $units tests/unit/rhe_warp_tb.sv tests/unit/rhe_recip_tb.sv \
    tests/cases/unit_warp/h{2,3,4}_{frames,entries}.hex; do
  if [ ! -f "$file" ]; then
    echo "missing $file"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

# Reciprocals, every divisor
if build_bench "$build/recip" rhe_recip_tb rtl/rhe_recip.sv tests/unit/rhe_recip_tb.sv; then
  echo "running the reciprocal testbench"
  timeout 300 "$build/recip/rhe_recip_tb" > "$build/recip/run.log" 2>&1
  count_run "$build/recip/run.log" $?
fi

# Warp at search half-range 3, then 2 and 4 from a copy of the package
for half_range in 3 2 4; do
  dir="$build/h$half_range"
  mkdir -p "$dir"
  package=rtl/rhe_pkg.sv
  if [ "$half_range" -ne 3 ]; then
    package="$dir/rhe_pkg.sv"
    sed "s/parameter int SEARCH_HALF_RANGE = 3;/parameter int SEARCH_HALF_RANGE = $half_range;/" \
      rtl/rhe_pkg.sv > "$package"
    if ! grep -q "parameter int SEARCH_HALF_RANGE = $half_range;" "$package"; then
      echo "could not set SEARCH_HALF_RANGE to $half_range in $package"
      failed=$((failed + 1))
      continue
    fi
  fi
  build_bench "$dir" rhe_warp_tb "$package" $clock_gate $units tests/unit/rhe_warp_tb.sv || continue
  run_seeds=$seeds
  if [ "$half_range" -ne 3 ]; then
    run_seeds=$(echo "$seeds" | cut -d' ' -f1)
  fi
  for seed in $run_seeds; do
    log="$dir/seed_$seed.log"
    echo "running H=$half_range seed $seed"
    timeout 300 "$dir/rhe_warp_tb" "+vectors=tests/cases/unit_warp/h$half_range" "+seed=$seed" > "$log" 2>&1
    count_run "$log" $?
  done
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
