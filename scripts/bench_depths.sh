#!/bin/bash
# Partition bench at each receive FIFO depth
set -uo pipefail

work=${1:?usage: bench_depths.sh WORK DEPTH...}
shift
depths=("$@")
limit=${CHECK_TIMEOUT:-900}
design=designs/icp_port.json

fail() {
  echo "BENCH DEPTHS FAIL: $*"
  exit 1
}

[ ${#depths[@]} -gt 0 ] || fail "no depth given"
for name in SIMULATOR SIMULATOR_TOP SIMULATOR_LIBRARY; do
  [ -n "${!name:-}" ] || fail "$name is not set"
done
[ -f "$design" ] || fail "missing $design"

# Read the partition's sources, bench files and runs from its design file
read_list() {
  python3 -c 'import json, sys
design = json.load(open(sys.argv[1]))
section = design["bench"] if sys.argv[2] != "files" else design
for item in section[sys.argv[3]]:
    print(item)' "$design" "$1" "$2"
}
mapfile -t sources < <(read_list files files) || fail "cannot read $design"
mapfile -t bench < <(read_list bench files) || fail "cannot read $design"
mapfile -t runs < <(read_list bench plusargs) || fail "cannot read $design"
[ ${#sources[@]} -gt 0 ] && [ ${#bench[@]} -gt 0 ] && [ ${#runs[@]} -gt 0 ] || fail "$design lists no sources, bench or runs"
for file in "${sources[@]}" "${bench[@]}" $MACRO_MODELS; do
  [ -f "$file" ] || fail "missing $file"
done

rm -rf "$work"
mkdir -p "$work"

# Copy the cell models, which the clock gate wrapper needs
"$(dirname "$0")/cell_models.sh" "$work/cells" > /dev/null || fail "no cell models"
libraries=()
while read -r file; do
  libraries+=("$SIMULATOR_LIBRARY" "$file")
done < "$work/cells/cells.txt"

failed=0
total=0
for depth in "${depths[@]}"; do
  [[ $depth =~ ^[0-9]+$ ]] || fail "depth $depth is not a number"

  # Build the partition at this depth from a copy of its top file
  folder=$work/depth_$depth
  mkdir -p "$folder"
  files=()
  for file in "${sources[@]}"; do
    if [ "$(basename "$file")" = icp_port.sv ]; then
      sed -E "s/(parameter int RX_FIFO_DEPTH = )[0-9]+/\1$depth/" "$file" > "$folder/icp_port.sv"
      grep -q "parameter int RX_FIFO_DEPTH = $depth\$" "$folder/icp_port.sv" || fail "depth $depth not set in icp_port.sv"
      files+=("$folder/icp_port.sv")
    else
      files+=("$file")
    fi
  done

  # Run every bench run of the partition
  echo "Depth $depth"
  for plusargs in "${runs[@]}"; do
    name=$(echo "$plusargs" | sed -E 's/^\+//; s/ \+/,/g')
    log=$folder/$name.log
    total=$((total + 1))
    timeout "$limit" $SIMULATOR ${SIMULATOR_OPTIONS:-} $SIMULATOR_TOP icp_port_tb "${files[@]}" "${bench[@]}" \
      $MACRO_MODELS "${libraries[@]}" $plusargs > "$log" 2>&1
    status=$?
    last=$(grep -v '^\s*$' "$log" | tail -1)
    if [ $status -eq 124 ]; then
      echo "  $name: FAIL, longer than $limit s"
      failed=$((failed + 1))
    elif [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -qE 'BENCH FAIL|^ERROR' "$log"; then
      echo "  $name: FAIL (see $log)"
      grep -E 'BENCH FAIL|^ERROR|FAIL' "$log" | sort | uniq -c | head -3 | sed 's/^/    /'
      failed=$((failed + 1))
    else
      echo "  $name: pass"
    fi
  done
done

[ $failed -eq 0 ] || fail "$failed of $total runs at depths ${depths[*]}"
echo "BENCH DEPTHS PASS: $total runs at depths ${depths[*]}"
