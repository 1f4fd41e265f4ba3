#!/bin/bash
# Every bench run of both levels: the design files' runs and the run list's
# Usage: bench_runs.sh SOURCE WORK [RUN_LIST]
# SOURCE is the tree whose rtl/, tb/, designs/ and models/ are simulated; a listed miss that passes, a run
# that fails or takes too long, a missing file and an unparsed list line each fail the script.
set -uo pipefail

source_tree=${1:?usage: bench_runs.sh SOURCE WORK [RUN_LIST]}
work=${2:?usage: bench_runs.sh SOURCE WORK [RUN_LIST]}
run_list=${3:-tb/bench_runs.txt}
limit=${CHECK_TIMEOUT:-900}
only=${BENCH_ONLY:-}

fail() {
  echo "BENCH RUNS FAIL: $*"
  exit 1
}

for name in SIMULATOR SIMULATOR_TOP SIMULATOR_LIBRARY; do
  [ -n "${!name:-}" ] || fail "$name is not set"
done
[ -d "$source_tree" ] || fail "missing source tree $source_tree"
script_dir=$(cd "$(dirname "$0")" && pwd)
run_list=$(cd "$(dirname "$run_list")" && pwd)/$(basename "$run_list")
[ -f "$run_list" ] || fail "missing run list $run_list"
rm -rf "$work"
mkdir -p "$work"
work=$(cd "$work" && pwd)
cd "$source_tree" || fail "cannot enter $source_tree"

# Read a level's sources, bench files and runs from its design file
read_list() {
  python3 -c 'import json, sys
design = json.load(open(sys.argv[1]))
section = design["bench"] if sys.argv[2] != "files" else design
for item in section[sys.argv[3]]:
    print(item)' "designs/$1.json" "$2" "$3"
}

# Cell models, which the clock gate wrapper needs
"$script_dir/cell_models.sh" "$work/cells" > /dev/null || fail "no cell models"
libraries=()
while read -r file; do
  libraries+=("$SIMULATOR_LIBRARY" "$file")
done < "$work/cells/cells.txt"

# One run of a level, with more bench files after the listed ones
# $1 level, $2 plusargs, $3 log, then the files
simulate() {
  local level=$1 plusargs=$2 log=$3
  shift 3
  local sources bench top
  mapfile -t sources < <(read_list "$level" files files) || fail "cannot read designs/$level.json"
  mapfile -t bench < <(read_list "$level" bench files) || fail "cannot read designs/$level.json"
  top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["top"])' "designs/$level.json") \
    || fail "cannot read designs/$level.json"
  for file in "${sources[@]}" "${bench[@]}" "$@" $MACRO_MODELS; do
    [ -f "$file" ] || fail "missing $file in $source_tree"
  done
  timeout "$limit" $SIMULATOR ${SIMULATOR_OPTIONS:-} $SIMULATOR_TOP "$top" "${sources[@]}" "${bench[@]}" "$@" \
    $MACRO_MODELS "${libraries[@]}" $plusargs > "$log" 2>&1
}

# Judge a finished run: 0 pass, 1 fail, 2 time-out
judge() {
  local status=$1 log=$2 last
  last=$(grep -v '^\s*$' "$log" | tail -1)
  if [ "$status" -eq 124 ]; then
    return 2
  elif [ "$status" -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -qE 'BENCH FAIL|^ERROR' "$log"; then
    return 1
  fi
  return 0
}

# The runs: each design file's, then the list's
entries=()
for level in icp_port taormina_icp; do
  mapfile -t runs < <(read_list "$level" bench plusargs) || fail "cannot read designs/$level.json"
  [ ${#runs[@]} -gt 0 ] || fail "designs/$level.json lists no runs"
  for plusargs in "${runs[@]}"; do
    [[ "$plusargs" != *" "* ]] || fail "designs/$level.json: run '$plusargs' has more than one word"
    entries+=("$level $plusargs")
  done
done
while IFS= read -r line || [ -n "$line" ]; do
  line=${line%%#*}
  [ -n "${line// /}" ] || continue
  read -r level plusargs rest <<< "$line"
  case $level in
    icp_port|taormina_icp) ;;
    *) fail "run list: unknown level in '$line'" ;;
  esac
  [[ "$plusargs" == +* ]] || fail "run list: no plusargs in '$line'"
  for word in $rest; do
    case $word in
      with=*|miss=*) ;;
      *) fail "run list: cannot read '$word' in '$line'" ;;
    esac
  done
  entries+=("$level $plusargs $rest")
done < "$run_list"

failed=0
misses=0
listed=0
total=0
for entry in "${entries[@]}"; do
  read -r level plusargs rest <<< "$entry"
  name=$(echo "$plusargs" | sed -E 's/^\+//')
  [ -z "$only" ] || [[ " $only " == *" $name "* ]] || continue
  companions=()
  miss=""
  for word in $rest; do
    case $word in
      with=*) companions+=("${word#with=}") ;;
      miss=*) miss=${word#miss=}; miss=${miss//_/ } ;;
    esac
  done
  log=$work/$level.$name.log
  total=$((total + 1))
  [ -z "$miss" ] || listed=$((listed + 1))
  simulate "$level" "$plusargs" "$log" "${companions[@]}"
  judge $? "$log"
  verdict=$?
  if [ -n "$miss" ]; then
    case $verdict in
      1) echo "  $level $name: FAIL, a listed miss ($miss)"
         grep -E 'BENCH FAIL|ERROR' "$log" | head -1 | sed 's/^/    /'
         misses=$((misses + 1)) ;;
      0) echo "  $level $name: pass, where $miss lists it as a miss; close the row"; failed=$((failed + 1)) ;;
      *) echo "  $level $name: FAIL, longer than $limit s"; failed=$((failed + 1)) ;;
    esac
    continue
  fi
  case $verdict in
    0) echo "  $level $name: pass" ;;
    2) echo "  $level $name: FAIL, longer than $limit s"; failed=$((failed + 1)) ;;
    *) echo "  $level $name: FAIL (see $log)"
       grep -E 'BENCH FAIL|ERROR' "$log" | head -3 | sed 's/^/    /'
       failed=$((failed + 1)) ;;
  esac
done
[ $total -gt 0 ] || fail "no run matched '$only'"
[ $failed -eq 0 ] || fail "$failed of $total runs on $source_tree"
[ $misses -eq $listed ] || fail "$misses of $listed listed misses failed as listed"
echo "BENCH RUNS PASS: $total runs on $source_tree, of which $misses listed misses fail as listed"
