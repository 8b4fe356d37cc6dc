#!/bin/bash
# Equivalence of a netlist with the RTL

set -euo pipefail

netlist=$(realpath "$1")
work=$2
root=$(pwd)

# Run in the real folder, with the inputs one folder below, as the checker asks
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/report.json" "$work/equiv.log" "$work/run.log"
mkdir -p "$work/in"

echo "Copying $1 without $EQUIV_REMOVE_PORT"
python3 "$root/tools/equiv_ports.py" "$netlist" "$work/in/net.v" "$EQUIV_REMOVE_PORT"
liberty=$(for lib in $EQUIV_LIBS; do printf "'%s', " "$lib"; done)

case $EQUIV_REFERENCE in
  words)
    # The RTL as synthesis read it, in word-level cells, with each flop named
    # as in the netlist: registers pair one to one and the proof is strict.
    # Bits that the register record calls merged or constant are taken on trust.
    # The pulse rule takes some data pins behind the buffers and inverter pairs
    # of placement repair for pins that may pulse, so it is off here and
    # glitches are left to timing.
    echo "Reference: the RTL as read by synthesis, $EQUIV_WORDS"
    python3 "$root/tools/equiv_ports.py" "$root/$EQUIV_WORDS" "$work/in/ref.v" "$EQUIV_REMOVE_PORT"
    cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v']
  - ['in/net.v']
verilog_design1_top: $EQUIV_TOP
verilog_design2_top: $EQUIV_TOP
liberty_files: [${liberty%, }]
ignored_cells: [$EQUIV_IGNORED]
coarse_cells: words
registers: paired
golden_x: free
control_rule: off
clock: ['$EQUIV_CLOCK']
constants: {${EQUIV_CONSTANTS//=/: }}
budget_wall_s: $EQUIV_BUDGET
threads: $EQUIV_THREADS
report_json: report.json
log_file: equiv.log
JOB
    ;;
  rtl)
    # The RTL read on its own, without the scan outputs that only the layout
    # drives; the checker pairs the registers itself, guided by the stages.
    echo "Reference: the RTL read on its own"
    libs=()
    for lib in $EQUIV_LIBS; do
      libs+=(--lib "$lib")
    done
    sources=()
    for file in $EQUIV_SOURCES; do
      sources+=("$root/$file")
    done
    gatesyn ref --top "$EQUIV_TOP" "${libs[@]}" --blackbox "$EQUIV_MACRO" \
      --remove-port "$EQUIV_REMOVE_PORT" --findings "$work/in/findings.txt" \
      -o "$work/in/ref.v" "${sources[@]}" > "$work/ref.log" 2>&1 || { tail "$work/ref.log"; exit 1; }
    cp -r "$root/$EQUIV_HINTS" "$work/in/hints"

    # Values that the RTL leaves open (x, undriven nets, full_case) may take
    # any value in the netlist; the check then lets them pass, and says so.
    golden_x=free
    open_values='^(x|undriven|full_case|parallel_case) '
    if grep -qE "$open_values" "$work/in/findings.txt"; then
      golden_x=dont_care
      echo "The RTL leaves these values open, so the netlist may hold any value there:"
      grep -E "$open_values" "$work/in/findings.txt" | sort | uniq -c | sort -rn | head -20
    fi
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
    ;;
  *)
    echo "unknown reference $EQUIV_REFERENCE"
    exit 1
    ;;
esac

echo "Checking $1 against the RTL"
cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -h "Verdict" run.log || tail -5 run.log
echo "Equivalence check exit code $status"
exit $status
