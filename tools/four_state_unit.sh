#!/bin/sh
# Four-state unit simulation
# Usage: tools/four_state_unit.sh TOP BUILD_DIR SOURCE... [+plusarg...]
# Passes when the testbench prints a line starting with PASS.
set -eu

top=$1
build=$2
shift 2
mkdir -p "$build"
log=$build/four_state.log

echo "four_state_unit: $top in four states, log $log"
(cd "$build" && poppy sim --threads 2 --build-threads 2 --top "$top" --timescale 1ns/1ps "$@") > "$log" 2>&1 || true
grep -E "^(FIGURE|PASS|FAIL)" "$log" || true
if ! grep -q "^PASS" "$log"; then
  echo "four_state_unit: $top failed, see $log"
  exit 1
fi
echo "four_state_unit: $top passed"
