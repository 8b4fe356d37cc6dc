#!/usr/bin/env bash
# Reuse mutants of release 1.3 on the six-bank derivative

# Each mutant goes onto a fresh copy of the level's RTL, and the low-power
# testbench's runs at half-range 2 must fail on it, after passing on the RTL
# as it is. A run counts as catching a mutant only when the bench itself ends
# it in BENCH FAIL. A mutant that survives must be listed with its reason in
# the survivors file, and a listed one must survive.

set -u
cd "$(dirname "$0")/.."

source=${H2_SRC:-build/h2/src}
design=${H2_DESIGN:-build/h2/design.json}
root=${MUTANTS_BUILD:-build/h2/tests/mutants}
survivors=${H2_SURVIVORS:-derivative/mutants/survivors.txt}
read -r -a mutants <<< "${H2_MUTANTS:-$(ls lowpower/mutants/*.patch 2>/dev/null | tr '\n' ' ')}"

[ ${#mutants[@]} -gt 0 ] || { echo "no mutant patch in lowpower/mutants"; exit 1; }
[ -f "$survivors" ] || { echo "missing $survivors"; exit 1; }
rtl_files=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "$design") \
  || { echo "cannot read $design, run make h2-design"; exit 1; }
start=$(date +%s)
rm -rf "$root"
mkdir -p "$root"

# Take the level's sources once, since make rebuilds the copy whenever a level patch changes
level=$root/level
mkdir -p "$level/tests"
cp -a "$source/rtl" "$level/"
cp -a "$source/tests/models" "$source/tests/cases" "$level/tests/"
rtl_files=$(echo "$rtl_files" | sed "s#$source/rtl/#$level/rtl/#g")
export H2_SRC=$level

# Pass on the level's RTL first
if ! RTL_FILES=$rtl_files BENCH_BUILD=$root/reference bash derivative/run_bench.sh > "$root/reference.log" 2>&1; then
  grep -E '^(FAIL|build failed|case|no case|the RTL)' "$root/reference.log"
  echo "the runs fail on release 1.4 itself"
  exit 1
fi
echo "release 1.4 as patched: $(tail -1 "$root/reference.log")"

# Run the bench on each mutant copy
wrong=0
caught_count=0
survived_count=0
for mutant in "${mutants[@]}"; do
  name=$(basename "$mutant" .patch)
  copy=$root/$name
  mkdir -p "$copy"
  cp -a "$level/rtl" "$copy/"
  if ! patch -p1 -d "$copy" --no-backup-if-mismatch -s -F0 < "$mutant"; then
    echo "WRONG   $name does not apply"
    wrong=$((wrong + 1))
    continue
  fi
  files=$(echo "$rtl_files" | sed "s#$level/rtl/#$copy/rtl/#g")
  RTL_FILES=$files BENCH_BUILD=$copy/bench bash derivative/run_bench.sh > "$copy/bench.log" 2>&1
  status=$?
  rm -rf "$copy/bench/obj"

  # Judge by the bench's own verdicts
  caught=$(grep -E '^FAIL .* exit 0: BENCH FAIL' "$copy/bench.log" | awk '{printf " %s", $2}')
  other=$(grep -E '^FAIL ' "$copy/bench.log" | grep -v -E ' exit 0: BENCH FAIL' | awk '{printf " %s", $2}')
  listed=$(grep -c "^$name " "$survivors")
  if grep -q -E '^(build failed|the RTL|case .* was made|no case)' "$copy/bench.log"; then
    echo "WRONG   $name: the bench did not run, see $copy/bench.log"
    wrong=$((wrong + 1))
  elif [ -n "$other" ]; then
    echo "WRONG   $name: runs ended without the bench's verdict:$other"
    wrong=$((wrong + 1))
  elif [ $status -eq 0 ] || [ -z "$caught" ]; then
    survived_count=$((survived_count + 1))
    if [ "$listed" = 1 ]; then
      echo "survives $name, listed: $(grep "^$name " "$survivors" | cut -d' ' -f2-)"
    else
      echo "WRONG   $name survives every run and is not listed"
      wrong=$((wrong + 1))
    fi
  elif [ "$listed" = 1 ]; then
    echo "WRONG   $name is listed as a survivor but is caught by$caught"
    wrong=$((wrong + 1))
  else
    caught_count=$((caught_count + 1))
    echo "caught  $name by$caught"
  fi
done

echo "${#mutants[@]} mutants run: $caught_count caught, $survived_count survive, $wrong wrong outcomes, in $(( $(date +%s) - start )) s"
[ $wrong -eq 0 ]
