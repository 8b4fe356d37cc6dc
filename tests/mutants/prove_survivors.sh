#!/usr/bin/env bash
# Equivalence of the surviving mutants with their units

set -u
cd "$(dirname "$0")/../.."

prove=${MUTANT_EQUIV:-bash tools/equiv_unit.sh}
rtl=rtl
work=build/mutants_equiv
list=tests/mutants/mutants.txt
must_fail=0
selected=()
while [ $# -gt 0 ]; do
  case $1 in
    --must-fail) must_fail=1 ;;
    --rtl) rtl=$2; shift ;;
    --work) work=$2; shift ;;
    --list) list=$2; shift ;;
    -*) echo "unknown option $1"; exit 2 ;;
    *) selected+=("$1") ;;
  esac
  shift
done

# Kit libraries at the slow corner, in the low threshold voltage of the clock gate cell
platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
UNIT_LIBS=""
for group in AO INVBUF OA SIMPLE SEQ; do
  library=$(ls "$platform"/lib/NLDM/asap7sc7p5t_${group}_LVT_SS_nldm_*.lib* 2>/dev/null | head -1)
  [ -n "$library" ] || { echo "no $group library in $platform"; exit 2; }
  UNIT_LIBS+=" $library"
done
# The checker starts a few helper threads beside the ones it is given, so it
# gets three to stay within four
export UNIT_LIBS UNIT_CLOCK=clk UNIT_THREADS=3 UNIT_BUDGET=${MUTANT_BUDGET:-900}

# Set the sources, reset and held test input of a unit
unit_settings() {
  idle=
  case $1 in
    rhe_warp)
      files="rhe_pkg.sv rhe_clock_gate.sv rhe_plane.sv rhe_recip.sv rhe_warp.sv"
      reset=rst_sync=1
      cycles=4
      held=scan_en=0 ;;
    rhe_output)
      files="rhe_pkg.sv rhe_clock_gate.sv rhe_output.sv"
      reset=rst_sync=1
      cycles=4
      held=scan_en=0 ;;
    rhe_census)
      # The census has no reset, so both copies start from one power-up
      # state and the first tick has no pixel
      files="rhe_clock_gate.sv rhe_census.sv"
      reset=
      idle=pixel_valid=0
      cycles=1
      held=test_enable=0 ;;
    *)
      return 1 ;;
  esac
}

mkdir -p "$work"
total=0
failed=0
open=()
while read -r name unit expected patch; do
  case $name in ''|'#'*) continue ;; esac
  if [ ${#selected[@]} -gt 0 ] && [[ " ${selected[*]} " != *" $name "* ]]; then
    continue
  fi
  if [ $must_fail = 1 ] && [ "$expected" != different ]; then
    continue
  fi
  if [ $must_fail = 0 ] && [ "$expected" = different ] && [ ${#selected[@]} -eq 0 ]; then
    continue
  fi
  total=$((total + 1))
  unit_settings "$unit" || { echo "$name: unknown unit $unit"; failed=$((failed + 1)); continue; }

  # Copy the unit twice and change one copy
  folder=$work/$name
  rm -rf "$folder"
  mkdir -p "$folder/original" "$folder/changed"
  for file in $files; do
    cp "$rtl/$file" "$folder/original/" || { echo "$name: $rtl/$file is missing"; exit 2; }
  done
  cp "$folder/original/"* "$folder/changed/"
  if ! patch -p1 -d "$folder/changed" -F0 --batch --no-backup-if-mismatch -s < "tests/mutants/$patch" > "$folder/patch.log" 2>&1; then
    cat "$folder/patch.log"
    echo "$name ($unit): UNDECIDED, tests/mutants/$patch does not apply to $rtl"
    failed=$((failed + 1))
    continue
  fi

  echo "== $name ($unit), expected $expected"
  start=$(date +%s)
  UNIT_TOP=$unit UNIT_FILES=$files UNIT_RESET=$reset UNIT_IDLE=$idle UNIT_RESET_CYCLES=$cycles UNIT_CONSTANTS=$held \
    $prove "$folder/original" "$folder/changed" "$folder/check" 2>&1 | tee "$folder/check.log" | sed 's/^/   /'
  seconds=$(( $(date +%s) - start ))

  # Take the verdict from the check's last line; a check that gives none is undecided
  line=$(grep '^verdict: ' "$folder/check.log" | tail -1)
  verdict=$(echo "$line" | awk '{print $2}')
  case $verdict in
    EQUAL|DIFFERENT|UNDECIDED) ;;
    *) verdict=UNDECIDED line="(the check gave no verdict)" ;;
  esac
  echo "$name ($unit, expected $expected): $verdict in $seconds s ${line#verdict: $verdict }"

  case $expected in
    equal) [ "$verdict" = EQUAL ] || failed=$((failed + 1)) ;;
    different) [ "$verdict" = DIFFERENT ] || failed=$((failed + 1)) ;;
    *) total=$((total - 1)); open+=("$name $verdict") ;;
  esac
done < "$list"

# Survivors that stay argued are listed, and count neither way
if [ ${#open[@]} -gt 0 ]; then
  echo "left open: $(IFS=,; echo "${open[*]}" | sed 's/,/, /g')"
fi
if [ $total = 0 ] && [ ${#open[@]} = 0 ]; then
  echo "no mutant was run"
  exit 1
fi
if [ $must_fail = 1 ]; then
  echo "Mutants that must be found different, against $rtl"
else
  echo "Surviving mutants with an expected verdict, against $rtl"
fi
echo "mutants: $((total - failed)) passed, $failed failed"
[ $failed = 0 ]
