#!/bin/bash
# Equivalence of a changed unit with the original

set -uo pipefail

original=$(realpath "$1")
changed=$(realpath "$2")
mkdir -p "$3"
work=$(realpath "$3")

libs=()
liberty=""
for lib in $UNIT_LIBS; do
  libs+=(--lib "$lib")
  liberty+="'$lib', "
done
reset=${UNIT_RESET:-}
constants=${UNIT_CONSTANTS:-}

# A unit without a reset starts from a power-up alike in both designs, with
# its idle inputs held for the first ticks, since the job needs a reset
first_ticks=${reset:-${UNIT_IDLE:-}}

# Finish with the verdict word, which the caller reads, and its exit code
verdict() {
  echo "verdict: $1 ($2)"
  case $1 in
    EQUAL) exit 0 ;;
    DIFFERENT) exit 1 ;;
    *) exit 2 ;;
  esac
}

# Read a unit as a reference in word-level cells
reference() {
  local folder=$1 output=$2 sources=()
  for file in $UNIT_FILES; do
    sources+=("$folder/$file")
  done
  gatesyn ref --top "$UNIT_TOP" "${libs[@]}" --findings "$output.findings" -o "$output" "${sources[@]}" \
    > "$output.log" 2>&1 || { tail -5 "$output.log"; return 1; }
  # An x of the reference must be matched whatever it holds, so it can only
  # make the proof harder. A latch would be outside what the job compares.
  if grep -qE '^(x|undriven|full_case|parallel_case) ' "$output.findings"; then
    echo "the reference of $folder leaves these values open, and the netlist must match any value there:"
    grep -E '^(x|undriven|full_case|parallel_case) ' "$output.findings" | sort | uniq -c
  fi
  if grep -q '^latch ' "$output.findings"; then
    grep '^latch ' "$output.findings"
    return 1
  fi
}

# Write a job that compares two designs after the reset. Registers that no
# reset sets power up alike in both where they pair, so the unit's unreset
# data registers count as one state, and the others must never show.
write_job() {
  local folder=$1 golden=$2 hints=$3
  {
    echo "input_paths:"
    echo "  - ['in/$golden', 'in/$golden.boxes']"
    echo "  - ['in/net.v', 'in/$golden.boxes']"
    echo "verilog_design1_top: $UNIT_TOP"
    echo "verilog_design2_top: $UNIT_TOP"
    echo "liberty_files: [${liberty%, }]"
    echo "mode: reset"
    echo "unset_registers: coupled"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: ['$UNIT_CLOCK']"
    echo "reset: {${first_ticks//=/: }}"
    echo "reset_cycles: $UNIT_RESET_CYCLES"
    echo "constants: {${constants//=/: }}"
    [ -n "$hints" ] && echo "hints: ['in/$hints']"
    echo "budget_wall_s: $UNIT_BUDGET"
    echo "threads: $UNIT_THREADS"
    echo "report_json: report.json"
    echo "log_file: equiv.log"
    echo "trace_vcd: difference.vcd"
  } > "$folder/job.yaml"
}

# Run a job in its own folder, with the inputs one folder below
run_job() {
  local folder=$1 status=0
  (cd "$folder" && eqcheck --config job.yaml > run.log 2>&1) || status=$?
  grep -hE "Found difference for|Verdict" "$folder/run.log" || tail -3 "$folder/run.log"
  return $status
}

rm -rf "$work/synthesis" "$work/proof" "$work/stages" "$work/net.v"
mkdir -p "$work/synthesis/in" "$work/proof/in"

echo "Reading the original and the changed unit"
reference "$original" "$work/proof/in/original.v" || verdict UNDECIDED "the original could not be read"
reference "$changed" "$work/synthesis/in/changed.v" || verdict UNDECIDED "the changed unit could not be read"

# The checker compares word-level cells only against a netlist, so the
# changed unit is synthesized, with every register kept under its name
echo "Synthesizing the changed unit"
sources=""
for file in $UNIT_FILES; do
  sources+=" $changed/$file"
done
start=$(date +%s)
UNIT_SOURCES=$sources UNIT_RESET_INPUT=${reset%%=*} UNIT_STAGES=$work/stages UNIT_NETLIST=$work/net.v \
  gatesyn "$(dirname "$0")/synth_unit.tcl" > "$work/synthesis.log" 2>&1 \
  || { tail -5 "$work/synthesis.log"; verdict UNDECIDED "synthesis of the changed unit failed"; }
echo "synthesis done in $(( $(date +%s) - start )) s"
cp "$work/net.v" "$work/synthesis/in/net.v"
cp "$work/net.v" "$work/proof/in/net.v"
cp -r "$work/stages" "$work/synthesis/in/hints"
cp -r "$work/stages" "$work/proof/in/hints"

# The netlist must be the changed unit, or the proof below says nothing of it
echo "Checking the netlist against the changed unit"
write_job "$work/synthesis" changed.v hints
start=$(date +%s)
run_job "$work/synthesis" || verdict UNDECIDED "the netlist is not proved equal to the changed unit"
echo "netlist check done in $(( $(date +%s) - start )) s"

echo "Checking the netlist against the original unit"
write_job "$work/proof" original.v hints
start=$(date +%s)
status=0
run_job "$work/proof" || status=$?
echo "proof done in $(( $(date +%s) - start )) s, exit code $status"
case $status in
  0) verdict EQUAL "proved after the reset" ;;
  1) verdict DIFFERENT "a trace parts the designs, see $work/proof/difference.vcd" ;;
  2) verdict UNDECIDED "no answer, see $work/proof/run.log" ;;
  *) verdict UNDECIDED "the check could not run, exit code $status" ;;
esac
