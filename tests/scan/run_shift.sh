#!/usr/bin/env bash
# Scan shift simulation of a netlist

set -u -o pipefail
cd "$(dirname "$0")/../.."

netlist=${1:?usage: run_shift.sh NETLIST [BUILD_FOLDER]}
build=${2:-build/checks/scan}
fail() { echo "SCAN FAIL $*"; exit 1; }

[ -f "$netlist" ] || fail "no netlist $netlist"
mkdir -p "$build"

# Trace the chains
echo "== tracing the chains of $netlist"
# The synchroniser's first stage stays a plain flop, so that no chain makes it a second reader
# A reference table of an earlier release, when given, holds each chain's polarity and length
reference=()
if [ -n "${SCAN_REFERENCE:-}" ]; then
  reference=(--reference "$SCAN_REFERENCE")
fi
python3 tests/scan/trace_chains.py "$netlist" --plusargs "$build/chains.args" --plain u_reset_sync.stage_n \
  "${reference[@]}" || fail "trace of $netlist"

# List the cell models and the netlist copy
echo "== preparing the netlist copy"
python3 tests/fourstate/file_list.py "$netlist" "$build" || fail "file list of $netlist"

# Put the scan flops on a model with a nonblocking update
# The simulator turns the kit's flop primitive into blocking updates, so a bit
# can pass two flops of a chain in one edge
sed -i -E 's/\bSDFHx[1-4]_ASAP7_75t_(R|L|SL)\b/scan_flop/' "$build/netlist.v"
modelled=$(grep -c '^ *scan_flop ' "$build/netlist.v")
[ "$modelled" -gt 0 ] || fail "no scan flop of $netlist on the model"
echo "$modelled scan flops on the model"
echo tests/scan/scan_flop.sv >> "$build/files.f"

# Build the bench, compiled without optimisation because the build takes far
# longer than the few thousand shift cycles
echo "== building the shift bench in $build"
start=$(date +%s)
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    --x-initial unique --x-assign unique --top-module scan_shift_tb -Mdir "$build/obj" -j 4 \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    -o scan_shift_tb -f "$build/files.f" tests/scan/scan_shift_tb.sv > "$build/build.log" 2>&1; then
  tail -20 "$build/build.log"
  fail "bench build, see $build/build.log"
fi
echo "== built in $(( $(date +%s) - start )) s"

# Shift the patterns
echo "== shifting"
# shellcheck disable=SC2046
"$build/obj/scan_shift_tb" $(cat "$build/chains.args") +seed="${SCAN_SEED:-1}" +verilator+rand+reset+2 \
  2>&1 | tee "$build/shift.log"
status=$?
if [ $status -ne 0 ] || ! grep -q '^SCAN PASS$' "$build/shift.log" || grep -q '^SCAN FAIL' "$build/shift.log"; then
  fail "shift simulation of $netlist (exit $status)"
fi
echo "scan shift passed on $netlist"
