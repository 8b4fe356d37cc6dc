#!/usr/bin/env bash
# Workload at the other search half-ranges

# The bench may not override parameters, so each size gets a copy of the RTL
# whose package sets SEARCH_HALF_RANGE, and a case folder in which the size's
# own workload case stands under the name workload.

set -u
cd "$(dirname "$0")/.."

root=${SIZES_BUILD:-build/sizes}
passed=0
failed=0

for range in 2 4; do
  echo "== SEARCH_HALF_RANGE $range"
  dir="$root/h$range"
  rm -rf "$dir"
  mkdir -p "$dir/rtl" "$dir/cases"

  # Copy the RTL with the size changed
  cp rtl/*.sv "$dir/rtl/"
  sed -i "s/parameter int SEARCH_HALF_RANGE = [0-9]*;/parameter int SEARCH_HALF_RANGE = $range;/" "$dir/rtl/rhe_pkg.sv"
  if ! grep -q "parameter int SEARCH_HALF_RANGE = $range;" "$dir/rtl/rhe_pkg.sv"; then
    echo "could not set the size in the package copy"
    failed=$((failed + 1))
    continue
  fi

  # Point the workload run at the size's case
  case_source="tests/cases/h${range}_workload"
  if [ ! -f "$case_source/case.hex" ]; then
    echo "missing case $case_source"
    failed=$((failed + 1))
    continue
  fi
  ln -s "$(pwd)/$case_source" "$dir/cases/workload"
  case_range=$((16#$(head -1 "$case_source/case.hex")))
  if [ "$case_range" -ne "$range" ]; then
    echo "case $case_source was made for range $case_range"
    failed=$((failed + 1))
    continue
  fi

  # Run the bench on the copy
  files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))" | sed "s#rtl/#$dir/rtl/#g")
  files="$files $(ls tests/models/*.sv | tr '\n' ' ')"
  if RTL_FILES="$files" BENCH_BUILD="$dir/bench" BENCH_RUNS="+test=workload" \
      BENCH_PLUSARGS="+case_dir=$dir/cases" bash tests/run_bench.sh; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
