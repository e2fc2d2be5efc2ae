#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

# SIMULATOR AND INPUTS
simulator=${SIMULATOR:-$(sed -n 's/^SIMULATOR *:= *//p' tools/tools.mk 2>/dev/null)}
if [ -z "$simulator" ] || ! command -v "$simulator" >/dev/null; then
  echo "four_state: no simulator (SIMULATOR='$simulator')" >&2
  exit 2
fi

list=scripts/four_state.f
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
libraries=("$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
           "$cells/asap7sc7p5t_AO_RVT_TT_201020.v")
missing=0
for file in $(cat "$list") "${libraries[@]}"; do
  if [ ! -f "$file" ]; then
    echo "four_state: missing $file" >&2
    missing=1
  fi
done

# A plusargs file added to the run, for the cases in tests/cases.
plusargs=()
if [ $# -gt 0 ]; then
  if [ ! -f "$1" ]; then
    echo "four_state: missing $1" >&2
    exit 2
  fi
  plusargs=($(grep -v '^#' "$1"))
fi
[ "$missing" = 0 ] || exit 2

# SIMULATION
# The bench checks every control output of tmx_top for X and Z at each edge after reset.
out=${BUILD_DIR:-build/bench}/four_state
mkdir -p "$out"
log=$out/four_state.log
cell_options=()
for library in "${libraries[@]}"; do
  cell_options+=(-v "$library")
done
"$simulator" sim -f "$list" "${cell_options[@]}" --top tmx_tb --timescale 1ns/1ps --seed 1 \
  +test=reset_check +period_ns=0.888 "${plusargs[@]}" > "$log" 2>&1
status=$?

# RESULT
grep -E "BENCH (PASS|FAIL)" "$log"
if [ "$status" -ne 0 ] || grep -q "BENCH FAIL" "$log" || [ "$(grep -c '^BENCH PASS$' "$log")" -ne 1 ]; then
  echo "four_state: FAIL (simulator status $status, log $log)"
  exit 1
fi
echo "four_state: PASS"
