#!/bin/sh
# Build and run the top table contention probe.
# RTL_DIR selects another copy of the RTL, for a faulty one.
# Usage: tests/unit/run_contention_probe.sh [+side=rx|tx|none] [+fill_min=N] [+fill_max=N] [+offset_max=N] [+rounds=N]
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/unit_probe
mkdir -p "$out"
cd "$root"

rtl_dir=${RTL_DIR:-rtl}
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' | sed "s#rtl/#$rtl_dir/#g")
models="tb/models/ICGx2_ASAP7_75t_L.sv tb/models/AO22x2_ASAP7_75t_L.sv tb/models/INVx1_ASAP7_75t_L.sv
        tb/models/fakeram7_256x32.sv tb/models/fakeram_256x64.sv"

echo "probe: building in $out"
verilator --binary --timing --assert --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module contention_probe_tb -Mdir "$out/obj" -o probe \
  $files $models tests/formal/top_arbiter_check.sv tests/unit/contention_probe_tb.sv > "$out/build.log" 2>&1 || {
  echo "probe: build failed, see $out/build.log"
  tail -20 "$out/build.log"
  exit 1
}

# Show the counts as the sweep goes
echo "probe: running $*"
"$out/obj/probe" "$@" 2>&1 | tee "$out/run.log" | grep -E '^(PROBE|%Error|\[)' || true
if grep -v "^- " "$out/run.log" | tail -n 1 | grep -q '^PROBE PASS' && ! grep -q '%Error' "$out/run.log"; then
  echo "probe: pass"
else
  echo "probe: fail, see $out/run.log"
  exit 1
fi
