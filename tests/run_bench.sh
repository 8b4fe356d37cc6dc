#!/usr/bin/env bash
# Build and run the top-level testbench in Verilator

set -u
cd "$(dirname "$0")/.."

build=${BENCH_BUILD:-build/tb/bench}
time_limit=40
period_ns=0.941
default_runs=(
  "+test=workload"
  "+test=stalls +seed=1"
  "+test=stalls +seed=2"
  "+test=reset +reset_edges=5"
  "+test=frame"
  "+test=strip_bottom"
  "+test=out_of_band"
  "+test=outer_strip"
  "+test=packet_errors"
  "+test=extremes"
  "+test=backpressure"
  "+test=res_ready"
)

# Runs that the sign-off command does not take, since it allows twelve at most;
# they follow the run list of either source
own_runs=(
  "+test=workload +blanking=300"
)

# Runs with a fault of their own, each with a line that its log must hold
must_fail_runs=(
  "+test=reset +reset_edges=5 +early_restart|phase 1: 0 of [0-9]+ results"
  "+test=reset +reset_edges=5 +early_restart=prev|phase 1 result [0-9]+: got"
  "+test=res_ready +drop_result=1105|buffered result 1105 did not leave"
  "+test=res_ready +repeat_result=1105|results taken, the case lists"
  "+test=workload +blanking=40|blanking: [0-9]+ of [0-9]+ later-frame results left after the bound"
)
must_fail=0
if [ "${1:-}" = "--must-fail" ]; then
  must_fail=1
fi

# Read the design description when it exists
design_field() {
  python3 - "$1" <<'EOF'
import json, sys
import glob, os, tomllib
design = json.load(open("design.json"))
field = sys.argv[1]
if field == "files":
    # Add the macros' models from the sign-off configuration, then the other simulation models
    files = list(design["files"])
    configuration = f"signoff/{design['top']}.toml"
    if os.path.exists(configuration):
        for macro in tomllib.load(open(configuration, "rb")).get("macro", []):
            files += [model for model in macro.get("model", []) if model not in files]
    files += [model for model in sorted(glob.glob("tests/models/*.sv")) if model not in files]
    print(" ".join(files))
elif field == "runs":
    print(";".join(design["bench"]["plusargs"]))
elif field == "period":
    print(design["clocks"][0]["period_ns"])
EOF
}

# Collect the sources
if [ -n "${RTL_FILES:-}" ]; then
  rtl_files=$RTL_FILES
elif [ -f design.json ]; then
  rtl_files=$(design_field files) || { echo "cannot read design.json"; exit 1; }
  period_ns=$(design_field period) || { echo "cannot read design.json"; exit 1; }
else
  rtl_files="rtl/rhe_pkg.sv $(ls rtl/*.sv tests/models/*.sv 2>/dev/null | grep -v '^rtl/rhe_pkg.sv$' | tr '\n' ' ')"
fi

if [ $must_fail = 1 ]; then
  runs=("${must_fail_runs[@]}")
elif [ -n "${BENCH_RUNS:-}" ]; then
  IFS=';' read -r -a runs <<< "$BENCH_RUNS"
elif [ -f design.json ]; then
  IFS=';' read -r -a runs <<< "$(design_field runs)"
  runs+=("${own_runs[@]}")
else
  runs=("${default_runs[@]}" "${own_runs[@]}")
fi

for file in $rtl_files tb/burrow_rhe_tb.sv; do
  [ -f "$file" ] || { echo "missing source $file"; echo "0 passed, ${#runs[@]} failed"; exit 1; }
done

# Build the bench
mkdir -p "$build/logs"
echo "building the bench in $build"
if ! verilator --binary --timing -Wno-fatal --timescale 1ns/1ps --top-module burrow_rhe_tb \
    -Mdir "$build/obj" -j 4 -o burrow_rhe_tb $rtl_files tb/burrow_rhe_tb.sv > "$build/logs/build.log" 2>&1; then
  tail -20 "$build/logs/build.log"
  echo "build failed, see $build/logs/build.log"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi

# Run every entry
passed=0
failed=0
total_start=$(date +%s.%N)
for entry in "${runs[@]}"; do
  wanted=${entry#*|}
  entry=${entry%%|*}
  name=$(echo "$entry" | sed 's/^+//; s/ +/,/g')
  log="$build/logs/$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 120 "$build/obj/burrow_rhe_tb" $entry ${BENCH_PLUSARGS:-} "+period_ns=$period_ns" > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)

  # Judge by the last line of the bench, past the simulator's own closing report
  last=$(grep -v '^- ' "$log" | tail -1)
  if [ $must_fail = 1 ]; then
    # A fault run must end in BENCH FAIL and show the failure that its fault causes
    if [ $status -eq 0 ] && [[ "$last" == "BENCH FAIL"* ]] && grep -q -E "$wanted" "$log"; then
      passed=$((passed + 1))
      printf 'FAILS as it must  %-40s %6.2f s\n' "$name" "$seconds"
    else
      failed=$((failed + 1))
      printf 'WRONG  %-40s %6.2f s  exit %d, no line matching "%s": %s\n' "$name" "$seconds" "$status" "$wanted" "$last"
    fi
    continue
  fi
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' "$log"; then
    passed=$((passed + 1))
    printf 'PASS  %-26s %6.2f s\n' "$name" "$seconds"
  else
    failed=$((failed + 1))
    printf 'FAIL  %-26s %6.2f s  exit %d: %s\n' "$name" "$seconds" "$status" "$last"
  fi
  grep '^FIGURE' "$log" | sed 's/^/      /'
done
total=$(echo "$(date +%s.%N) - $total_start" | bc)

printf 'runs took %.1f s together (limit %d s)\n' "$total" "$time_limit"
if [ "$(echo "$total > $time_limit" | bc)" = 1 ]; then
  echo "the runs exceed the time limit"
  failed=$((failed + 1))
fi
if [ $must_fail = 1 ]; then
  echo "$passed failed as they must, $failed wrong"
else
  echo "$passed passed, $failed failed"
fi
[ $failed -eq 0 ]
