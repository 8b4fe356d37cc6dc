#!/bin/bash
# Equivalence of a netlist with the RTL

set -euo pipefail

netlist=$(realpath "$1")
work=$2
root=$(pwd)

# Run in the real folder, with the inputs one folder below, as the checker asks
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/report.json" "$work/equiv.log"
mkdir -p "$work/in"

libs=()
for lib in $EQUIV_LIBS; do
  libs+=(--lib "$lib")
done
sources=()
for file in $EQUIV_SOURCES; do
  sources+=("$root/$file")
done

# Reference from the RTL, without the scan outputs that only the layout drives
echo "Writing the reference from the RTL"
gatesyn ref --top "$EQUIV_TOP" "${libs[@]}" --blackbox "$EQUIV_MACRO" \
  --remove-port "$EQUIV_REMOVE_PORT" --findings "$work/in/findings.txt" \
  -o "$work/in/ref.v" "${sources[@]}" > "$work/ref.log" 2>&1 || { tail "$work/ref.log"; exit 1; }

# Values that the RTL leaves open (x, undriven nets, full_case) may take any
# value in the netlist; the check then lets them pass, and says so.
golden_x=free
open_values='^(x|undriven|full_case|parallel_case) '
if grep -qE "$open_values" "$work/in/findings.txt"; then
  golden_x=dont_care
  echo "The RTL leaves these values open, so the netlist may hold any value there:"
  grep -E "$open_values" "$work/in/findings.txt" | sort | uniq -c | sort -rn | head -20
fi

echo "Copying $1 without $EQUIV_REMOVE_PORT"
python3 "$root/tools/equiv_ports.py" "$netlist" "$work/in/net.v" "$EQUIV_REMOVE_PORT"
cp -r "$root/$EQUIV_HINTS" "$work/in/hints"

liberty=$(for lib in $EQUIV_LIBS; do printf "'%s', " "$lib"; done)
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: $EQUIV_TOP
verilog_design2_top: $EQUIV_TOP
liberty_files: [${liberty%, }]
ignored_cells: [$EQUIV_IGNORED]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['$EQUIV_CLOCK']
reset: {${EQUIV_RESET//=/: }}
reset_cycles: $EQUIV_RESET_CYCLES
constants: {${EQUIV_CONSTANTS//=/: }}
hints: ['in/hints']
budget_wall_s: $EQUIV_BUDGET
threads: $EQUIV_THREADS
report_json: report.json
log_file: equiv.log
JOB

echo "Checking $1 against the RTL"
cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -h "Verdict" run.log || tail -5 run.log
echo "Equivalence check exit code $status"
exit $status
