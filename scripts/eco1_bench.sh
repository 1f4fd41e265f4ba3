#!/bin/bash
# Benches of the reset ECO on a patched copy
set -uo pipefail

mode=${1:?usage: eco1_bench.sh all|fault COPY WORK}
copy=${2:?usage: eco1_bench.sh all|fault COPY WORK}
work=${3:?usage: eco1_bench.sh all|fault COPY WORK}
limit=${CHECK_TIMEOUT:-900}
split_run="+test=reset_split_fault"
split_plant=tb/icp_reset_split.sv
meta_model=tb/icp_reset_meta.sv
review_runs=("+test=reset_first_access" "+test=reset_overlap" "+test=reset_meta" "+test=reset_stopped_clock"
             "+test=reset_short")
harmful_parts="fabric_ingress link_ahb link_fabric_out"
# Runs that fail on both RTLs and stand as listed misses in the design review, each with its row: reported,
# not counted, and refused once they pass, so that the row is closed
# ECO1_LISTED_MISS names another run in its place, for the check that refuses a listed miss that passes.
declare -A listed_misses=(["${ECO1_LISTED_MISS:-+test=reset_short}"]="design review row 33")
harmless_parts="rx fabric_eject link_fabric_in"

fail() {
  echo "ECO1 BENCH FAIL: $*"
  exit 1
}

case $mode in
  all|fault) ;;
  *) fail "unknown mode $mode" ;;
esac
for name in SIMULATOR SIMULATOR_TOP SIMULATOR_LIBRARY; do
  [ -n "${!name:-}" ] || fail "$name is not set"
done
[ -d "$copy" ] || fail "missing copy $copy"
script_dir=$(cd "$(dirname "$0")" && pwd)
rm -rf "$work"
mkdir -p "$work"
work=$(cd "$work" && pwd)
cd "$copy" || fail "cannot enter $copy"

# Read a level's sources, bench files and runs from the copy's design file
read_list() {
  python3 -c 'import json, sys
design = json.load(open(sys.argv[1]))
section = design["bench"] if sys.argv[2] != "files" else design
for item in section[sys.argv[3]]:
    print(item)' "designs/$1.json" "$2" "$3"
}

# Copy the cell models, which the clock gate wrapper needs
"$script_dir/cell_models.sh" "$work/cells" > /dev/null || fail "no cell models"
libraries=()
while read -r file; do
  libraries+=("$SIMULATOR_LIBRARY" "$file")
done < "$work/cells/cells.txt"

# Run one bench run of a level, with more bench files after the listed ones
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
    [ -f "$file" ] || fail "missing $file in $copy"
  done
  timeout "$limit" $SIMULATOR ${SIMULATOR_OPTIONS:-} $SIMULATOR_TOP "$top" "${sources[@]}" "${bench[@]}" "$@" \
    $MACRO_MODELS "${libraries[@]}" $plusargs > "$log" 2>&1
}

# The file that a top-level run compiles beside the bench, which reaches inside the design
companion_of() {
  case $1 in
    "$split_run") echo "$split_plant" ;;
    "+test=reset_meta"|"+test=reset_stopped_clock") echo "$meta_model" ;;
  esac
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

# Failures that the split run counted in one part, or nothing if the part never ended
part_failures() {
  sed -nE "s/^\[[^]]*\] reset_split_fault: part $1: ([0-9]+) failures\$/\1/p" "$2"
}

if [ "$mode" = all ]; then
  failed=0
  misses=0
  total=0
  for level in icp_port taormina_icp; do
    mapfile -t runs < <(read_list "$level" bench plusargs) || fail "cannot read designs/$level.json"
    [ ${#runs[@]} -gt 0 ] || fail "designs/$level.json lists no runs"
    if [ "$level" = taormina_icp ]; then
      runs+=("$split_run" "${review_runs[@]}")
    fi
    echo "Level $level"
    for plusargs in "${runs[@]}"; do
      name=$(echo "$plusargs" | sed -E 's/^\+//; s/ \+/,/g')
      log=$work/$level.$name.log
      total=$((total + 1))
      companion=$(companion_of "$plusargs")
      if [ -n "$companion" ]; then
        simulate "$level" "$plusargs" "$log" "$companion"
      else
        simulate "$level" "$plusargs" "$log"
      fi
      judge $? "$log"
      verdict=$?
      miss=""
      [ "$level" != taormina_icp ] || miss=${listed_misses[$plusargs]:-}
      if [ -n "$miss" ]; then
        case $verdict in
          1) echo "  $name: FAIL, a listed miss ($miss)"
             grep -E 'BENCH FAIL|ERROR' "$log" | head -1 | sed 's/^/    /'
             misses=$((misses + 1)) ;;
          0) echo "  $name: pass, where $miss lists it as a miss; close the row"; failed=$((failed + 1)) ;;
          *) echo "  $name: FAIL, longer than $limit s"; failed=$((failed + 1)) ;;
        esac
        continue
      fi
      case $verdict in
        0) echo "  $name: pass" ;;
        2) echo "  $name: FAIL, longer than $limit s"; failed=$((failed + 1)) ;;
        *) echo "  $name: FAIL (see $log)"
           grep -E 'BENCH FAIL|ERROR' "$log" | head -3 | sed 's/^/    /'
           failed=$((failed + 1)) ;;
      esac
    done
  done
  [ $failed -eq 0 ] || fail "$failed of $total runs on $copy"
  [ $misses -eq ${#listed_misses[@]} ] || fail "$misses of ${#listed_misses[@]} listed misses ran"
  echo "ECO1 BENCH PASS: $total runs on $copy, of which $misses listed misses fail as listed"
  exit 0
fi

# Without its plant, the split run must pass every part, as zero-delay simulation cannot split a reset
control=$work/control.log
echo "Split run without the planted fault"
simulate taormina_icp "$split_run" "$control"
status=$?
[ $status -ne 124 ] || fail "the run without the planted fault took longer than $limit s"
for part in $harmless_parts $harmful_parts; do
  count=$(part_failures "$part" "$control")
  [ -n "$count" ] || fail "part $part did not end in the run without the planted fault (see $control)"
  echo "  part $part: $count failures"
  [ "$count" -eq 0 ] || fail "part $part failed without the planted fault (see $control)"
done
if grep -qE '^ERROR: (.*/)?rtl/' "$control"; then
  fail "a design assertion failed without the planted fault (see $control)"
fi
grep -q 'never changed its registers' "$control" || fail "the run without the planted fault did not miss it (see $control)"

# With its plant, the split run must fail in each part that the ECO changes, and only there
planted=$work/planted.log
echo "Split run with the planted fault"
simulate taormina_icp "$split_run" "$planted" "$split_plant"
status=$?
[ $status -ne 124 ] || fail "the run with the planted fault took longer than $limit s"
judge $status "$planted"
[ $? -eq 1 ] || fail "the run with the planted fault passed (see $planted)"
grep -q 'planted fault fabric_out_beat: [0-9]* plants' "$planted" || fail "the run with the planted fault did not end (see $planted)"
for part in $harmless_parts; do
  count=$(part_failures "$part" "$planted")
  [ -n "$count" ] || fail "part $part did not end (see $planted)"
  echo "  part $part: $count failures"
  [ "$count" -eq 0 ] || fail "part $part failed, where the split was taken as harmless (see $planted)"
done
for part in $harmful_parts; do
  count=$(part_failures "$part" "$planted")
  [ -n "$count" ] || fail "part $part did not end (see $planted)"
  inside=$(awk -v part="$part" '
    index($0, "reset_split_fault: part " part ": ") { inside = !inside; next }
    inside { print }' "$planted")
  assertions=$(grep -cE '^ERROR: (.*/)?rtl/' <<< "$inside")
  echo "  part $part: $count failures, $assertions design assertions failed"
  grep -m 1 -E 'reset_split_fault: ERROR' <<< "$inside" | sed 's/^/    first: /'
  grep -m 1 -E '^ERROR: (.*/)?rtl/' <<< "$inside" | sed 's/^/    first assertion: /'
  [ "$count" -gt 0 ] || fail "part $part passed with the planted fault (see $planted)"
done
echo "ECO1 FAULT SHOWN: the planted split fails parts ${harmful_parts// /, } on $copy"
