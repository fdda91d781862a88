#!/usr/bin/env bash
# Build the Arete-DM testbench once and run every bench run.
#
# Usage: tests/run_bench.sh [TEST...]
# With TEST names (workload, latency, ...) only those runs are made.
# DESIGN_JSON selects another design description (default design.json).
# REQUEST_CHECK=1 binds the top arbiter request check to both arbiters and
# fails a run on any assertion.
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
design=${DESIGN_JSON:-design.json}
out=build/bench
mkdir -p "$out"

design_key() {
  python3 -c "import json; d = json.load(open('$design')); print($1)"
}

# Take sources, bench files and runs from the design description, as at sign-off.
files=$(design_key '" ".join(d["files"] + d["bench"]["files"])')
incdirs=$(design_key '" ".join("+incdir+" + p for p in d["inc"] + d["bench"]["inc"])')
top=$(design_key 'd["bench"]["top"]')
period=$(design_key 'd["clocks"][0]["period_ns"]')
# Kit cells in the RTL take the simulation models in tb/models, as sign-off
# supplies its own.
for model in tb/models/*_ASAP7_*.sv; do
  [[ " $files " == *" $model "* ]] || files="$files $model"
done

# Bind the request check from outside the sign-off bench
check_options=""
if [ "${REQUEST_CHECK:-0}" = 1 ]; then
  files="$files tests/formal/top_arbiter_check.sv"
  check_options="--assert"
  out=build/bench_checked
  mkdir -p "$out"
fi

mapfile -t runs < <(design_key '"\n".join(d["bench"]["plusargs"])')
if [ -z "${runs[0]:-}" ]; then
  echo "$design lists no bench runs"
  exit 1
fi

# Build once
echo "building $top"
# shellcheck disable=SC2086
if ! verilator --binary --timing -j 2 $check_options --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --top-module "$top" -Mdir "$out/obj" -o bench $incdirs $files > "$out/build.log" 2>&1; then
  grep -m 20 '%Error' "$out/build.log"
  echo "build failed, see $out/build.log"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi

# Run each entry with the clock period last
passed=0
failed=0
total=0
for plusargs in "${runs[@]}"; do
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  test=$(echo "$plusargs" | sed -n 's/.*+test=\([^ ]*\).*/\1/p')
  if [ $# -gt 0 ] && [[ " $* " != *" $test "* ]]; then
    continue
  fi
  log="$out/${name//[=,]/_}.log"
  echo "running $name"
  start=$(date +%s%N)
  # shellcheck disable=SC2086
  timeout 300 "$out/obj/bench" $plusargs +period_ns=$period > "$log" 2>&1
  status=$?
  elapsed=$(( ($(date +%s%N) - start) / 1000000 ))
  total=$((total + elapsed))
  figures=$(grep '^FIGURE' "$log" | sed 's/^FIGURE //' | paste -sd ' ' -)
  # Verilator's own closing lines start with "- ".
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|%Error|Assertion failed' "$log"; then
    passed=$((passed + 1))
    printf 'PASS %-38s %5d.%01d s  %s\n' "$name" $((elapsed / 1000)) $((elapsed % 1000 / 100)) "$figures"
  else
    failed=$((failed + 1))
    printf 'FAIL %-38s %5d.%01d s  %s\n' "$name" $((elapsed / 1000)) $((elapsed % 1000 / 100)) "$figures"
    grep -m 4 -E 'ERROR|%Error|BENCH FAIL' "$log" | sed 's/^/     /'
    echo "     log: $log"
  fi
done

printf 'run time %d.%01d s in all\n' $((total / 1000)) $((total % 1000 / 100))
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
