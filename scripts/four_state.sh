#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

# INPUTS
# The design file names the RTL and the bench, so a top built from patched
# copies of the RTL (an ECO's) runs those copies.
top=${FOUR_STATE_TOP:-tmx_top}
design=${FOUR_STATE_DESIGN-design.json}
out=${FOUR_STATE_OUT:-build/checks/$top/four_state}
hook=tools/four_state_sim.sh
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
libraries=("$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
           "$cells/asap7sc7p5t_AO_RVT_TT_201020.v")
mkdir -p "$out"
list=$out/files.f
if [ -z "$design" ] || [ ! -f "$design" ]; then
  echo "four_state: FAIL no design file ${design:-at all} for $top"
  exit 2
fi
echo "four_state: judges $top, design file $(realpath "$design")"
if ! python3 -c 'import json, os, sys
design = json.load(open(sys.argv[1]))
files = design["files"] + design["bench"]["files"]
open(sys.argv[2], "w").write("\n".join(files) + "\n")
for kind, paths in (("RTL", design["files"]), ("bench", design["bench"]["files"])):
    folders = sorted({os.path.dirname(os.path.abspath(path)) for path in paths})
    joined = ", ".join(folders)
    print(f"four_state: {kind}, {len(paths)} files in {joined}")' "$design" "$list"; then
  echo "four_state: FAIL $design names no RTL and bench files"
  exit 2
fi
missing=0
for file in "$hook" $(cat "$list") "${libraries[@]}"; do
  if [ ! -f "$file" ]; then
    echo "four_state: missing $file" >&2
    missing=1
  fi
done
echo "four_state: no netlist, DEF or parasitics read, the run is of the RTL"

# The bench runs at the period of the design file's core clock.
period=$(python3 -c 'import json, sys
clocks = {clock["port"]: clock["period_ns"] for clock in json.load(open(sys.argv[1]))["clocks"]}
print(clocks["core_clk"])' "$design") || { echo "four_state: FAIL $design gives no core_clk period"; exit 2; }
echo "four_state: core_clk period $period ns"

# A plusargs file added to the run, for the cases in tests/cases.
plusargs=()
if [ $# -gt 0 ]; then
  if [ ! -f "$1" ]; then
    echo "four_state: missing $1" >&2
    exit 2
  fi
  plusargs=($(grep -v '^#' "$1"))
fi
[ "$missing" = 0 ] || { echo "four_state: FAIL files missing for $top"; exit 2; }

# SIMULATION
# The bench checks every control output of tmx_top for X and Z at each edge after reset.
log=$out/four_state.log
"$hook" "$log" "$list" tmx_tb 1ns/1ps "${libraries[@]}" -- \
  +test=reset_check +period_ns=$period "${plusargs[@]}"
status=$?

# RESULT
grep -E "BENCH (PASS|FAIL)" "$log"
if [ "$status" -ne 0 ] || grep -q "BENCH FAIL" "$log" || [ "$(grep -c '^BENCH PASS$' "$log")" -ne 1 ]; then
  echo "four_state: FAIL $top (simulator status $status, log $log)"
  exit 1
fi
echo "four_state: PASS $top"
