#!/usr/bin/env bash
# Build and run the front-end unit testbenches in Verilator

set -u
cd "$(dirname "$0")/../.."

build=${FRONT_BUILD:-build/front/unit}
models="tests/models/ICGx1_ASAP7_75t_L.sv tests/models/fakeregfile_128x64.sv"
passed=0
failed=0

# Build one bench; name, top, sources
build_bench() {
  local name=$1 top=$2
  shift 2
  echo "building $name in $build/$name"
  mkdir -p "$build/$name"
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --threads 1 --timescale 1ns/1ps \
      --top-module "$top" -Mdir "$build/$name" -o "$top" "$@" > "$build/$name/build.log" 2>&1; then
    tail -20 "$build/$name/build.log"
    echo "build of $name failed, see $build/$name/build.log"
    failed=$((failed + 1))
    return 1
  fi
}

# Run one bench with its plusargs and add up its checks
run_bench() {
  local name=$1 top=$2 label=$3
  shift 3
  local log="$build/$name/$label.log"
  timeout 120 "$build/$name/$top" "$@" > "$log" 2>&1
  local status=$?
  local line
  line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -1)
  grep '^FAIL' "$log" | head -5
  if [ -n "$line" ]; then
    passed=$((passed + $(echo "$line" | cut -d' ' -f1)))
    failed=$((failed + $(echo "$line" | cut -d' ' -f3)))
  fi
  if [ $status -ne 0 ] || [ -z "$line" ] || ! grep -q '^BENCH PASS$' "$log"; then
    echo "FAIL  $name $label (exit $status), see $log"
    failed=$((failed + 1))
  else
    echo "PASS  $name $label: $line"
  fi
}

# Packet parser and luma flow control
if build_bench config rhe_config_tb rtl/rhe_pkg.sv $models rtl/rhe_clock_gate.sv rtl/rhe_config.sv \
    tests/unit/rhe_config_tb.sv; then
  for stream in 0 1 2 3; do
    run_bench config rhe_config_tb "stream_$stream" "+stream=$stream" "+seed=$((stream + 1))"
  done
fi

# Issue schedule with the parser and the band
if build_bench front rhe_front_tb rtl/rhe_pkg.sv $models rtl/rhe_clock_gate.sv rtl/rhe_config.sv \
    rtl/rhe_band.sv rtl/rhe_issue.sv tests/unit/rhe_front_tb.sv; then
  for schedule in 0 1 2; do
    run_bench front rhe_front_tb "schedule_$schedule" "+schedule=$schedule"
  done
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
