#!/usr/bin/env bash
# Low-power level's testbench on the six-bank derivative

# The bench and its runner are release 1.3's, unchanged. This names the
# level's RTL, its request lists and its copy's cases, and refuses cases that
# were not made at the level's half-range before the bench is built.

set -u
cd "$(dirname "$0")/.."

source=${H2_SRC:-build/h2/src}
design=${H2_DESIGN:-build/h2/design.json}
own_cases=${H2_OWN_CASES:-derivative/own_cases}
half_range=2

# Take the level's RTL unless the caller names a copy of its own
if [ -z "${RTL_FILES:-}" ]; then
  RTL_FILES=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "$design") \
    || { echo "cannot read $design, run make h2-design"; exit 1; }
fi
if ! grep -q "parameter int SEARCH_HALF_RANGE = $half_range;" $(echo "$RTL_FILES" | tr ' ' '\n' | grep 'rhe_pkg.sv$'); then
  echo "the RTL's package does not set SEARCH_HALF_RANGE = $half_range"
  exit 1
fi

# Check the half-range of every case that a run reads
checked=0
for folder in "$own_cases"/*/; do
  name=$(basename "$folder")
  header="$folder/case.hex"
  [ -f "$header" ] || header="$source/tests/cases/$name/case.hex"
  if [ ! -f "$header" ]; then
    echo "case $name has no case.hex in $own_cases or $source/tests/cases"
    exit 1
  fi
  case_range=$((16#$(head -1 "$header")))
  if [ "$case_range" -ne "$half_range" ]; then
    echo "case $name ($header) was made for half-range $case_range, not $half_range"
    exit 1
  fi
  banks=$(python3 -c "import glob, sys
print(1 + max(int(line, 16) >> 27 & 15 for path in glob.glob(sys.argv[1] + '/banks_p*.hex') for line in open(path).read().split()[1:]))" "$folder") \
    || { echo "cannot read the bank requests of case $name"; exit 1; }
  if [ "$banks" -gt $((2 * half_range + 2)) ]; then
    echo "case $name ($folder) requests $banks banks, not $((2 * half_range + 2))"
    exit 1
  fi
  checked=$((checked + 1))
done
if [ $checked -eq 0 ]; then
  echo "no case in $own_cases"
  exit 1
fi
echo "$checked cases at half-range $half_range in $own_cases"

# Run release 1.3's runner with the level's folders
RTL_FILES=$RTL_FILES LP_SRC=$source BENCH_BUILD=${BENCH_BUILD:-build/h2/tests/own_bench} \
  BENCH_PLUSARGS="+case_dir=$own_cases ${BENCH_PLUSARGS:-}" exec bash lowpower/run_bench.sh
