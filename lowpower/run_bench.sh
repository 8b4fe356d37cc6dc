#!/usr/bin/env bash
# Build and run the low-power level's testbench in Verilator

set -u
cd "$(dirname "$0")/.."

build=${BENCH_BUILD:-build/lp/bench}
source=${LP_SRC:-build/lp/src}
time_limit=40
period_ns=0.941
runs=(
  "+test=workload"
  "+test=stalls +seed=1"
  "+test=reset +reset_edges=5"
  "+test=frame"
  "+test=outer_strip"
  "+test=backpressure"
  "+test=res_ready"
  "+test=scan_shift"
  "+test=slot_rewrite"
  "+test=slot_bits"
  "+test=write_before_read"
  "+test=write_behind_read"
)

# Runs that the sign-off command does not take, since it allows twelve at most
own_runs=(
  "+test=reset_repeat"
  "+test=held_neighbours"
)
if [ -n "${BENCH_RUNS:-}" ]; then
  IFS=';' read -r -a runs <<< "$BENCH_RUNS"
else
  runs+=("${own_runs[@]}")
fi

# Collect the sources: the bank model with its monitor first, then the level's RTL
if [ -n "${RTL_FILES:-}" ]; then
  rtl_files=$RTL_FILES
else
  rtl_files=$(python3 -c "import json; print(' '.join(json.load(open('build/lp/design.json'))['files']))") \
    || { echo "cannot read build/lp/design.json, run make lp-design"; exit 1; }
fi
files="lowpower/bench/fakeregfile_128x64.sv $rtl_files $source/tests/models/ICGx1_ASAP7_75t_L.sv lowpower/bench/burrow_rhe_lp_tb.sv"
for file in $files; do
  [ -f "$file" ] || { echo "missing source $file"; echo "0 passed, ${#runs[@]} failed"; exit 1; }
done

# Build the bench
mkdir -p "$build/logs"
echo "building the bench in $build"
# shellcheck disable=SC2086
if ! verilator --binary --timing -Wno-fatal --timescale 1ns/1ps --top-module burrow_rhe_lp_tb --threads 4 \
    ${BENCH_BUILD_FLAGS:-} -Mdir "$build/obj" -j 4 -o burrow_rhe_lp_tb $files > "$build/logs/build.log" 2>&1; then
  tail -20 "$build/logs/build.log"
  echo "build failed, see $build/logs/build.log"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi

# Run every entry from the project root, as the sign-off command does
passed=0
failed=0
total_start=$(date +%s.%N)
for entry in "${runs[@]}"; do
  name=$(echo "$entry" | sed 's/^+//; s/ +/,/g')
  log="$build/logs/$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 120 "$build/obj/burrow_rhe_lp_tb" $entry ${BENCH_PLUSARGS:-} "+release_cases=$source/tests/cases" \
    "+period_ns=$period_ns" > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)

  # Judge by the last line of the bench, past the simulator's own closing report
  last=$(grep -v '^- ' "$log" | tail -1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' "$log"; then
    passed=$((passed + 1))
    printf 'PASS  %-26s %6.2f s\n' "$name" "$seconds"
  else
    failed=$((failed + 1))
    printf 'FAIL  %-26s %6.2f s  exit %d: %s\n' "$name" "$seconds" "$status" "$last"
  fi
  grep -e '^FIGURE model_reads' -e '^FIGURE read_pulses' -e '^FIGURE write_near' "$log" | sed 's/^/      /'
done
total=$(echo "$(date +%s.%N) - $total_start" | bc)

printf 'runs took %.1f s together (limit %d s)\n' "$total" "$time_limit"
if [ "$(echo "$total > $time_limit" | bc)" = 1 ]; then
  echo "the runs exceed the time limit"
  failed=$((failed + 1))
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
