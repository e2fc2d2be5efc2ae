#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

# INPUTS
hook=tools/four_state_sim.sh
list=scripts/four_state.f
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
libraries=("$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
           "$cells/asap7sc7p5t_AO_RVT_TT_201020.v")
missing=0
for file in "$hook" $(cat "$list") "${libraries[@]}"; do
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
"$hook" "$log" "$list" tmx_tb 1ns/1ps "${libraries[@]}" -- \
  +test=reset_check +period_ns=0.888 "${plusargs[@]}"
status=$?

# RESULT
grep -E "BENCH (PASS|FAIL)" "$log"
if [ "$status" -ne 0 ] || grep -q "BENCH FAIL" "$log" || [ "$(grep -c '^BENCH PASS$' "$log")" -ne 1 ]; then
  echo "four_state: FAIL (simulator status $status, log $log)"
  exit 1
fi
echo "four_state: PASS"
