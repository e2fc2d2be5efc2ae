#!/usr/bin/env bash
# Arguments: log, file list, top, timescale, cell model files, then "--" and the plusargs.
set -u
cd "$(dirname "$0")/.."

log=$1
list=$2
top=$3
timescale=$4
shift 4

libraries=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  libraries+=(-v "$1")
  shift
done
[ $# -gt 0 ] && shift

simulator=${SIMULATOR:-$(sed -n 's/^SIMULATOR *:= *//p' tools/tools.mk)}
if ! command -v "$simulator" >/dev/null; then
  echo "four_state_sim: no simulator '$simulator'" >&2
  exit 2
fi

# The seed is fixed so that a failure repeats.
"$simulator" sim -f "$list" "${libraries[@]}" --top "$top" --timescale "$timescale" --seed 1 \
  "$@" > "$log" 2>&1
