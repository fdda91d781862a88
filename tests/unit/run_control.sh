#!/bin/sh
# Control unit tests: lint the control RTL, build the testbench, run it from random start states
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/unit_ctrl
seeds=${SEEDS:-"1 2 3 4 5 6 7 8"}
mkdir -p "$build"

rtl="$root/rtl/dm_pkg.sv $root/rtl/dm_clock_gate.sv $root/rtl/dm_sync.sv $root/rtl/dm_clock_mux.sv
     $root/rtl/dm_clock_reset.sv $root/rtl/dm_axil_slave.sv $root/rtl/dm_regs.sv $root/rtl/dm_table_loader.sv"
models="$root/tb/models/ICGx2_ASAP7_75t_L.sv $root/tb/models/AO22x2_ASAP7_75t_L.sv $root/tb/models/INVx1_ASAP7_75t_L.sv"

echo "run_control: lint"
for top in dm_clock_reset dm_axil_slave dm_regs dm_table_loader; do
  verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM $rtl $models --top-module $top \
    > "$build/lint_$top.log" 2>&1 || { echo "run_control: lint of $top failed, see $build/lint_$top.log"; exit 1; }
  echo "run_control:   $top clean"
done

echo "run_control: build"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --x-initial unique --x-assign unique \
  --top-module control_tb -Mdir "$build/obj" $rtl $models "$root/tests/unit/control_tb.sv" \
  > "$build/build.log" 2>&1 || { echo "run_control: build failed, see $build/build.log"; exit 1; }

failed=0
for seed in $seeds; do
  log=$build/run_seed$seed.log
  if "$build/obj/Vcontrol_tb" +verilator+rand+reset+2 +verilator+seed+$seed > "$log" 2>&1 \
     && grep -q "^\[control_tb\] PASS" "$log"; then
    echo "run_control: seed $seed PASS ($(grep -o '[0-9]* checks' "$log"))"
  else
    echo "run_control: seed $seed FAIL, see $log"
    grep "FAIL" "$log" | head -20
    failed=1
  fi
done

if [ $failed -ne 0 ]; then
  echo "run_control: FAIL"
  exit 1
fi
echo "run_control: PASS"
