#!/usr/bin/env bash
# Low-power level's testbench with the reuse premise checker bound

set -u
cd "$(dirname "$0")/.."

source=${PREMISES_SRC:-build/lp/src}
rtl=${PREMISES_RTL:-$source/rtl}
build=${PREMISES_BUILD:-build/premises/lp}
banks=${PREMISES_BANKS:-8}
range=${PREMISES_RANGE:-3}
cases=${PREMISES_CASES:-lowpower/cases}
release_cases=${PREMISES_RELEASE_CASES:-$source/tests/cases}
checker=${PREMISES_CHECKER-checkers/reuse_premises.sv}
expect=${PREMISES_EXPECT:-}
report=$build/premises.log
problems=0

problem() {
  echo "PROBLEM: $*"
  problems=$((problems + 1))
}

# Put a fault or mutant on a copy of the level's RTL
if [ -n "${PREMISES_PATCH:-}" ]; then
  rm -rf "$build/rtl"
  mkdir -p "$build"
  cp -a "$rtl" "$build/rtl"
  # A fix of the level's own is taken out by applying its patch in reverse
  direction=
  [ "${PREMISES_PATCH_REVERSE:-0}" = 1 ] && direction=-R
  patch $direction -p1 -d "$build" --no-backup-if-mismatch -s -F0 < "$PREMISES_PATCH" \
    || { echo "$PREMISES_PATCH does not apply ${direction:+in reverse }to $rtl"; exit 1; }
  echo "applied $PREMISES_PATCH ${direction:+in reverse }to a copy of $rtl"
  rtl=$build/rtl
fi

# Collect the sources: the level's RTL, then the checker
files=$(python3 scripts/design_files.py files | tr ' ' '\n' | sed "s#^rtl/#$rtl/#" | tr '\n' ' ') \
  || { echo "cannot list the design's files"; exit 1; }
for file in $files $checker; do
  [ -f "$file" ] || { echo "missing source $file"; exit 1; }
done
for folder in "$cases" "$release_cases"; do
  [ -d "$folder" ] || { echo "missing case folder $folder"; exit 1; }
done
if [ -n "$expect" ]; then
  echo "== premise checker on $rtl: $expect must fail"
else
  echo "== premise checker on $rtl: $banks banks, cases at half-range $range from $cases and $release_cases"
fi

# Run the level's bench with the checker in its compile list
rm -rf "$build/logs" "$build/report"
rm -f "$report"
mkdir -p "$build/report"
RTL_FILES="$files $checker" LP_SRC=$source BENCH_BUILD=$build \
  BENCH_PLUSARGS="+case_dir=$cases +release_cases=$release_cases +premises_report=$report ${BENCH_PLUSARGS:-}" \
  bash lowpower/run_bench.sh > "$build/bench.log" 2>&1
bench_status=$?
grep -e '^PASS' -e '^FAIL' -e '^runs took' -e 'passed, ' "$build/bench.log"
if grep -q '^build failed' "$build/bench.log" || [ ! -x "$build/obj/burrow_rhe_lp_tb" ]; then
  echo "the bench did not build, see $build/logs/build.log"
  exit 1
fi

# Split the report into one block a run, in run order
[ -f "$report" ] || touch "$report"
awk -v folder="$build/report" '/^premises run /{block++} block>0{print > (folder "/" block ".txt")}' "$report"
mapfile -t runs < <(sed -n 's/^\(PASS\|FAIL\)  \([^ ]*\) .*/\2/p' "$build/bench.log")
[ ${#runs[@]} -gt 0 ] || problem "no bench run reported"
blocks=$(grep -c '^premises run ' "$report")
[ "$blocks" -eq ${#runs[@]} ] || [ -n "$expect" ] || problem "$blocks checker reports for ${#runs[@]} runs"

# Judge each run
index=0
for name in "${runs[@]}"; do
  index=$((index + 1))
  log="$build/logs/$name.log"
  block="$build/report/$index.txt"
  test_name=${name#test=}
  test_name=${test_name%%,*}
  if [ ! -f "$block" ] || ! grep -q "^premises run test=$test_name:" "$block"; then
    if [ -z "$expect" ]; then
      problem "$name: no checker report (the checker is not bound, or the run ended without \$finish)"
    else
      echo "$name: no checker report"
    fi
    continue
  fi

  # Check that the run's case was made for the level's size
  case_name=$(sed -n 's/^test [^:]*: case \([^,]*\),.*/\1/p' "$log" | head -1)
  case_file="$cases/$case_name/case.hex"
  [ -f "$case_file" ] || case_file="$release_cases/$case_name/case.hex"
  if [ -z "$case_name" ] || [ ! -f "$case_file" ] || [ ! -f "$cases/$case_name/banks_p0.hex" ]; then
    problem "$name: case '$case_name' is missing"
  elif [ $((16#$(head -1 "$case_file"))) -ne "$range" ]; then
    problem "$name: case $case_name was made for half-range $((16#$(head -1 "$case_file"))), not $range"
  fi

  bound=$(sed -n 's/^premises run [^:]*: \([0-9]*\) banks bound, \([0-9]*\) in the design$/\1 \2/p' "$block")
  [ "$bound" = "$banks $banks" ] || problem "$name: checkers bound and banks in the design are '$bound', the level has $banks"
  verdict=$(sed -n 's/^premises verdict [^:]*: //p' "$block")
  pulses=$(sed -n 's/^premises total [^:]*: [0-9]* reads, \([0-9]*\) read clock pulses, .*/\1/p' "$block")
  # The bench gives each phase's read clock pulses in the total line of its bank table
  bench_pulses=$(awk '$1 == "total" && $2 ~ /^[0-9]+$/ && $4 ~ /^[0-9]+$/ {sum += $4; found = 1}
    END {if (found) print sum}' < "$log")
  printf '%-26s checker %s; %s\n' "$name" "$verdict" \
    "$(sed -n 's/^premises total [^:]*: //p' "$block"), bench ${bench_pulses:-no} read pulses"
  grep '^premises assertion ' "$block" | sed 's/^premises assertion [^:]*: /      /'
  if [ -z "$expect" ]; then
    [ "$verdict" = PASS ] || problem "$name: $verdict"
    [ -n "$pulses" ] && [ "$pulses" = "$bench_pulses" ] \
      || problem "$name: the checker counts ${pulses:-no} read clock pulses, the bench ${bench_pulses:-none}"
  fi
done

# Add up the runs by assertion and by bank
echo "== all runs"
cat "$build"/report/*.txt > "$build/report_all.txt" 2>/dev/null
for assertion in read_word_written held_write_distance read_placement bank_select_in_range; do
  awk -v name="$assertion" '$1 == "premises" && $2 == "assertion" && $4 == name {evaluated += $5; failed += $7}
    END {printf "%-20s %10d evaluated %6d failed\n", name, evaluated, failed}' "$build/report_all.txt"
done | tee "$build/assertions.txt"
sed -n 's/^premises bank \([^:]*\): \([0-9]*\) reads ([0-9]* of the word read last), [0-9]* read clock pulses, \([0-9]*\) writes of a held word, closest ahead of a read \([a-z0-9]*\),.*/\1 \2 \3 \4/p' \
  "$build/report_all.txt" | awk '{
    reads[$1] += $2; writes[$1] += $3
    if ($4 != "none" && (!($1 in closest) || $4 + 0 < closest[$1])) closest[$1] = $4 + 0
  }
  END {
    for (path in reads)
      print path, reads[path], writes[path], (path in closest) ? closest[path] : "none"
  }' | sort > "$build/banks.txt"
awk '{printf "  %s: %d reads, %d writes of a held word, closest ahead of a read %s\n", $1, $2, $3, $4}' "$build/banks.txt"

# Judge the whole set
if [ -n "$expect" ]; then
  failed=$(awk -v name="$expect" '$1 == name {print $4}' "$build/assertions.txt")
  if [ $problems -eq 0 ] && [ "${failed:-0}" -gt 0 ]; then
    echo "CHECKER CAUGHT: $expect failed $failed times (the bench's own runs exit $bench_status)"
  else
    echo "CHECKER MISSED: $expect failed ${failed:-0} times, with $problems other problems"
    problems=$((problems + 1))
  fi
  [ $problems -eq 0 ]
  exit
fi
[ "$bench_status" -eq 0 ] || problem "the level's bench failed (exit $bench_status), see $build/bench.log"
[ "$(wc -l < "$build/banks.txt")" -eq "$banks" ] || problem "$(wc -l < "$build/banks.txt") banks reported, the level has $banks"
awk '$2 == 0 {exit 1}' "$build/banks.txt" || problem "a bank had no read to judge"
held_writes=$(awk '{sum += $3} END {print sum + 0}' "$build/banks.txt")
[ "$held_writes" -gt 0 ] || problem "no write of a held word in any run, so held_write_distance judged nothing"
if [ $problems -eq 0 ]; then
  echo "PREMISES PASS"
else
  echo "PREMISES FAIL: $problems problems"
fi
[ $problems -eq 0 ]
