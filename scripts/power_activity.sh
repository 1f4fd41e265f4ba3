#!/bin/bash
# Activity of one power window from the final netlists
set -uo pipefail

window=${1:?usage: power_activity.sh WINDOW WORK TOP_NETLIST PARTITION_NETLIST [PLUSARGS]}
work=${2:?work folder missing}
top_netlist=${3:?top netlist missing}
partition_netlist=${4:?partition netlist missing}
plusargs=${5:-+test=$window}
scripts=$(dirname "$0")
limit=${POWER_TIMEOUT:-2400}

fail() {
  echo "POWER ACTIVITY FAIL: $window: $*"
  exit 1
}

for file in "$top_netlist" "$partition_netlist" $MACRO_MODELS $POWER_BENCH; do
  [ -f "$file" ] || fail "missing $file"
done
for name in POWER_SCOPE POWER_BENCH_TOP SIMULATOR SIMULATOR_TOP SIMULATOR_LIBRARY SIMULATOR_ACTIVITY \
  SIMULATOR_ACTIVITY_SCOPE SIMULATOR_ACTIVITY_FROM SIMULATOR_STOP SIMULATOR_STATUS SIMULATOR_STOPPED; do
  [ -n "${!name:-}" ] || fail "$name is not set"
done
mkdir -p "$work"
rm -f "$work/$window".*
echo "Power activity: $window window of $plusargs on $top_netlist and $partition_netlist"

# Copy the cell models
# Each window has its own copy, so that windows can run side by side
timeout "$limit" "$scripts/cell_models.sh" "$work/cells.$window" > "$work/$window.cells.log" 2>&1 || \
  fail "no cell models (see $work/$window.cells.log)"
libraries=()
while read -r file; do
  libraries+=("$SIMULATOR_LIBRARY" "$file")
done < "$work/cells.$window/cells.txt"
simulate() {
  timeout "$limit" $SIMULATOR ${SIMULATOR_OPTIONS:-} ${SIMULATOR_POWER_OPTIONS:-} "$@" \
    $SIMULATOR_TOP "$POWER_BENCH_TOP" $POWER_BENCH "$top_netlist" "$partition_netlist" $MACRO_MODELS \
    "${libraries[@]}" $plusargs
}

# Run the whole test once to find the window and to see the bench pass on the netlists
start=$SECONDS
simulate > "$work/$window.run.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "the bench took longer than $limit s"
grep -q '^BENCH PASS' "$work/$window.run.log" && [ $status -eq 0 ] || \
  fail "the bench did not pass on the netlists, status $status (see $work/$window.run.log)"
grep -E "^FIGURE ${window}_(from|to)_ns " "$work/$window.run.log" > "$work/$window.window"
from=$(awk -v name="${window}_from_ns" '$1 == "FIGURE" && $2 == name { print $3 }' "$work/$window.window")
to=$(awk -v name="${window}_to_ns" '$1 == "FIGURE" && $2 == name { print $3 }' "$work/$window.window")
[ -n "$from" ] || fail "the run printed no FIGURE ${window}_from_ns (see $work/$window.run.log)"
[ -n "$to" ] || fail "the run printed no FIGURE ${window}_to_ns (see $work/$window.run.log)"
echo "Power activity: bench passed in $((SECONDS - start)) s, window from $from to $to ns"

# Run again up to the window's end, recording activity inside it
# Times go to the simulator in ps, the finest precision of the sources; the activity tool checks the
# recorded duration against the window.
from_ps=$(awk -v t="$from" 'BEGIN { printf "%d", t * 1000 }')
to_ps=$(awk -v t="$to" 'BEGIN { printf "%d", t * 1000 }')
start=$SECONDS
simulate $SIMULATOR_ACTIVITY "$work/$window.saif" $SIMULATOR_ACTIVITY_SCOPE "${POWER_SCOPE//\//.}" \
  $SIMULATOR_ACTIVITY_FROM "$from_ps" $SIMULATOR_STOP "$to_ps" $SIMULATOR_STATUS "$work/$window.status" \
  > "$work/$window.activity.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "the activity run took longer than $limit s"

# Check that the run stopped at the window's end and passed its start as the first run did
# The run ends at its last event before the stop time, which must lie within the window's last ns.
ended=$(sed -n 2p "$work/$window.status" 2>/dev/null)
read -r how when <<< "$ended"
[ "$how" = "$SIMULATOR_STOPPED" ] && [ -n "$when" ] && [ "$when" -le "$to_ps" ] && [ "$when" -gt $((to_ps - 1000)) ] || \
  fail "the activity run ended as '$ended' with status $status, not at $to_ps ps (see $work/$window.activity.log)"
grep -qx "FIGURE ${window}_from_ns $from" "$work/$window.activity.log" || \
  fail "the activity run did not reach the window at $from ns as the first run did"
[ -s "$work/$window.saif" ] || fail "no activity written to $work/$window.saif"
echo "Power activity: $window activity in $((SECONDS - start)) s, $(du -h "$work/$window.saif" | cut -f1) in $work/$window.saif"
