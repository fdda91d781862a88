#!/bin/sh
# Inverse engine unit tests
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/unit_inv
seeds=${SEEDS:-"1 2 3"}
mkdir -p "$build"

sources="$root/rtl/dm_pkg.sv
$root/rtl/dm_clock_gate.sv
$root/rtl/dm_inv_ram.sv
$root/rtl/dm_inv_engine.sv
$root/rtl/dm_top_arbiter.sv
$root/rtl/dm_top_inv_table.sv
$root/tb/models/fakeram_256x64.sv
$root/tb/models/ICGx2_ASAP7_75t_L.sv
$root/tests/unit/inv_engine_tb.sv"

for file in $sources; do
  if [ ! -f "$file" ]; then
    echo "run_inv: missing $file"
    exit 1
  fi
done

echo "run_inv: building with Verilator in $build/verilator"
verilator --binary --timing -j 2 --assert -Wno-fatal --timescale 1ns/1ps \
  --top-module inv_engine_tb -Mdir "$build/verilator" -o inv_engine_tb \
  $sources > "$build/verilator_build.log" 2>&1 || {
  echo "run_inv: Verilator build failed, see $build/verilator_build.log"
  exit 1
}

for seed in $seeds; do
  echo "run_inv: Verilator seed $seed"
  log=$build/verilator_seed$seed.log
  "$build/verilator/inv_engine_tb" +seed=$seed > "$log" 2>&1 || true
  grep -E "^(FIGURE|PASS|FAIL|kinds|single|cycles)" "$log" || true
  if ! grep -q "^PASS" "$log"; then
    echo "run_inv: seed $seed failed, see $log"
    exit 1
  fi
done

echo "run_inv: all runs passed"
