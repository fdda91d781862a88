#!/usr/bin/env bash
# Four-state power-on runs of the RTL
# Usage: tools/xcheck.sh [--damage FILE SEDSCRIPT]
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
out=$root/build/checks/xcheck
if ! command -v poppy > /dev/null; then
  echo "xcheck: FAIL, the simulator poppy is not installed"
  exit 1
fi
files=$(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))') || {
  echo "xcheck: FAIL, cannot read design.json"
  exit 1
}
files="$files
tb/models/ICGx2_ASAP7_75t_L.sv
tb/models/AO22x2_ASAP7_75t_L.sv
tb/models/INVx1_ASAP7_75t_L.sv
tb/models/fakeram7_256x32.sv
tb/models/fakeram_256x64.sv
tests/xcheck/xcheck_tb.sv"

# Run on a damaged copy of one RTL file
if [ "${1:-}" = "--damage" ]; then
  target=${2:-}
  script=${3:-}
  if [ ! -f "$target" ] || [ ! -f "$script" ]; then
    echo "xcheck: FAIL, no file '$target' or '$script'"
    exit 1
  fi
  out=$out/damaged_$(basename "$script" .sed)
  mkdir -p "$out"
  sed -f "$script" "$target" > "$out/$(basename "$target")"
  if cmp -s "$target" "$out/$(basename "$target")"; then
    echo "xcheck: FAIL, $script changes nothing in $target"
    exit 1
  fi
  echo "xcheck: damaged copy of $target by $script"
  files=$(echo "$files" | sed "s|^$target\$|$out/$(basename "$target")|")
fi
mkdir -p "$out"
echo "$files" | sed "s|^\([^/]\)|$root/\1|" > "$out/files.f"

failed=0
for order in together core_first axil_first; do
  log=$out/$order.log
  echo "xcheck: release $order"
  (cd "$out" && timeout 600 poppy sim --threads 2 --build-threads 2 --timescale 1ns/1ps \
    -f files.f --top xcheck_tb --seed 1 +release=$order) > "$log" 2>&1
  status=$?
  grep -E '^(PASS|xcheck:)' "$log" | sed 's/^/  /'
  sed -n "s/^FIGURE \(xcheck_[a-z_]*\) /FIGURE \1_$order /p" "$log"
  if [ $status -ne 0 ] || ! grep -q "^PASS xcheck $order" "$log"; then
    echo "xcheck: FAIL $order (exit $status), see $log"
    failed=$((failed + 1))
  fi
done
if [ $failed -ne 0 ]; then
  echo "xcheck: FAIL, $failed of 3 runs"
  exit 1
fi
echo "xcheck: PASS"
