#!/bin/sh
# Build and run the top-level smoke test with Verilator.
# Usage: tests/unit/run_top_smoke.sh [+tx_only]
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/unit_top
mkdir -p "$out"
cd "$root"

files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
models="tb/models/ICGx2_ASAP7_75t_L.sv tb/models/AO22x2_ASAP7_75t_L.sv tb/models/INVx1_ASAP7_75t_L.sv
        tb/models/fakeram7_256x32.sv tb/models/fakeram_256x64.sv"

echo "smoke: building in $out"
verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module top_smoke_tb -Mdir "$out/obj" -o top_smoke \
  $files $models tests/unit/top_smoke_tb.sv > "$out/build.log" 2>&1 || {
  echo "smoke: build failed, see $out/build.log"
  tail -20 "$out/build.log"
  exit 1
}

echo "smoke: running"
"$out/obj/top_smoke" "$@" > "$out/run.log" 2>&1 || true
cat "$out/run.log"
if tail -n 5 "$out/run.log" | grep -q '^SMOKE PASS'; then
  echo "smoke: pass"
else
  echo "smoke: fail"
  exit 1
fi
