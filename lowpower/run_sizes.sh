#!/usr/bin/env bash
# Low-power level's testbench at the other search half-ranges

# The bench may not override parameters, so each size gets a copy of the
# level's RTL whose package sets SEARCH_HALF_RANGE, and its runs name the
# size's own cases.

set -u
cd "$(dirname "$0")/.."

root=${SIZES_BUILD:-build/lp/sizes}
source=${LP_SRC:-build/lp/src}
cases=${LP_CASES:-lowpower/cases}
release_cases=$source/tests/cases
passed=0
failed=0

for range in 2 4; do
  echo "== SEARCH_HALF_RANGE $range"
  dir="$root/h$range"
  rm -rf "$dir"
  mkdir -p "$dir/rtl"

  # Copy the RTL with the size changed
  cp "$source"/rtl/*.sv "$dir/rtl/"
  sed -i "s/parameter int SEARCH_HALF_RANGE = [0-9]*;/parameter int SEARCH_HALF_RANGE = $range;/" "$dir/rtl/rhe_pkg.sv"
  if ! grep -q "parameter int SEARCH_HALF_RANGE = $range;" "$dir/rtl/rhe_pkg.sv"; then
    echo "could not set the size in the package copy"
    failed=$((failed + 1))
    continue
  fi

  # Check that the size's cases were made for it
  missing=0
  for name in workload slot_rewrite; do
    case_name="h${range}_$name"
    case_file="$cases/$case_name/case.hex"
    [ -f "$case_file" ] || case_file="$release_cases/$case_name/case.hex"
    if [ ! -f "$case_file" ] || [ ! -f "$cases/$case_name/banks_p0.hex" ]; then
      echo "missing case $case_name"
      missing=1
      continue
    fi
    case_range=$((16#$(head -1 "$case_file")))
    if [ "$case_range" -ne "$range" ]; then
      echo "case $case_name was made for range $case_range"
      missing=1
    fi
  done
  if [ $missing -ne 0 ]; then
    failed=$((failed + 1))
    continue
  fi

  # Run the level's bench on the copy
  files=$(python3 -c "import json; print(' '.join(json.load(open('build/lp/design.json'))['files']))" \
    | sed "s#$source/rtl/#$dir/rtl/#g")
  if RTL_FILES="$files" BENCH_BUILD="$dir/bench" BENCH_RUNS="+test=workload +case=h${range}_workload;+test=slot_rewrite +case=h${range}_slot_rewrite" \
      BENCH_PLUSARGS="+case_dir=$cases" bash lowpower/run_bench.sh; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
