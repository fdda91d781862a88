#!/bin/sh
# Build and run the gearbox loopback test with Verilator.
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/unit_top/gearbox
mkdir -p "$out"
cd "$root"

echo "gearbox: building in $out"
verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module gearbox_tb -Mdir "$out/obj" -o gearbox \
  rtl/dm_clock_gate.sv rtl/dm_tx_gearbox.sv rtl/dm_rx_gearbox.sv tb/models/ICGx2_ASAP7_75t_L.sv \
  tests/unit/gearbox_tb.sv > "$out/build.log" 2>&1 || {
  echo "gearbox: build failed, see $out/build.log"
  tail -20 "$out/build.log"
  exit 1
}

echo "gearbox: running"
"$out/obj/gearbox" > "$out/run.log" 2>&1 || true
cat "$out/run.log"
if tail -n 5 "$out/run.log" | grep -q '^GEARBOX PASS'; then
  echo "gearbox: pass"
else
  echo "gearbox: fail"
  exit 1
fi
