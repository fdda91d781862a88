#!/usr/bin/env bash
# Scan shift simulation through every chain
# Usage: scripts/scan_shift.sh LAYOUT.def [--break-chain N]
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
layout=${1:-}
broken_chain=""
if [ "${2:-}" = "--break-chain" ]; then
  broken_chain=${3:-}
fi
if [ -z "$layout" ] || [ ! -f "$layout" ]; then
  echo "scan_shift: FAIL, no layout '$layout'"
  exit 1
fi
for tool in openroad verilator; do
  if ! command -v "$tool" > /dev/null; then
    echo "scan_shift: FAIL, $tool is not installed"
    exit 1
  fi
done
name=$(basename "$layout" .def)
out=build/checks/scan/$name${broken_chain:+_broken$broken_chain}
mkdir -p "$out"
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell

# Trace the chains in the layout and write its netlist
echo "scan_shift: tracing the chains of $layout"
if ! CHECK_DEF=$layout SCAN_NETLIST=$out/netlist.v SCAN_CHAINS=$out/chains.txt \
    openroad -no_init -exit scripts/scan_trace.tcl > "$out/trace.log" 2>&1; then
  grep -E "FAIL|Error|broken" "$out/trace.log" | head -5
  echo "scan_shift: FAIL, the chain trace stopped, see $out/trace.log"
  exit 1
fi
grep -E '^(FIGURE|scan_trace: note)' "$out/trace.log"

# Cross-check the traced lengths against the stitching log
stitch_log=build/flow/logs/4_scan.log
if [ -f "$stitch_log" ]; then
  traced=$(grep -v '^#' "$out/chains.txt" | awk '{print $1, $2}')
  stitched=$(sed -n 's/^Chain \([0-9]*\): \([0-9]*\) flops$/\1 \2/p' "$stitch_log")
  if [ "$traced" != "$stitched" ]; then
    echo "scan_shift: note, the traced lengths differ from $stitch_log"
  else
    echo "scan_shift: traced lengths equal the stitching log"
  fi
fi

# Rename instances that share a name with a net, which Verilator refuses
python3 - "$out/netlist.v" <<'PY' || { echo "scan_shift: FAIL, could not rename instances"; exit 1; }
import re, sys
path = sys.argv[1]
text = open(path).read()
wires = set(re.findall(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?(\\\S+|\w+)\s*;", text, re.M))
clashes = []
def rename(found):
    if found.group(2) in wires:
        clashes.append(found.group(2))
        return found.group(1) + found.group(2) + "_cell" + found.group(3)
    return found.group(0)
text = re.sub(r"^(\s*\w+\s+)(\w+)(\s*\()", rename, text, flags=re.M)
open(path, "w").write(text)
print(f"scan_shift: renamed {len(clashes)} instances named like nets" + (f", such as {clashes[0]}" if clashes else ""))
PY

# Break one chain in a copy of the netlist: its middle flop takes a constant at its scan input
if [ -n "$broken_chain" ]; then
  flop=$(awk -v chain="$broken_chain" '$1 == chain {print $5}' "$out/chains.txt")
  if ! python3 - "$out/netlist.v" "$flop" <<'PY'
import re, sys
path, flop = sys.argv[1], sys.argv[2].replace("\\", "")
text = open(path).read()
name = re.escape("\\" + flop + " ") if re.search(r"[^A-Za-z0-9_]", flop) else re.escape(flop) + r"\b"
found = re.search(r"\s" + name + r"\s*\((.*?)\);", text, re.S)
if not found or ".SI(" not in found.group(1):
    sys.exit("no instance " + flop + " with an SI pin")
body = re.sub(r"\.SI\([^()]*\)", ".SI(1'b0)", found.group(1), count=1)
open(path, "w").write(text[:found.start(1)] + body + text[found.end(1):])
print("scan_shift: tied SI of " + flop + " to 0 in the netlist copy")
PY
  then
    echo "scan_shift: FAIL, could not break chain $broken_chain"
    exit 1
  fi
fi

# Kit cell models in every flavour, without the primitives that Verilator rejects
models=$out/models
mkdir -p "$models"
for group in AO OA SIMPLE INVBUF; do
  source_file=$(ls "$kit"/asap7sc7p5t_${group}_RVT_TT_*.v 2> /dev/null | head -1)
  if [ -z "$source_file" ]; then
    echo "scan_shift: FAIL, no $group cell models in $kit"
    exit 1
  fi
  sed '/^primitive/,/^endprimitive/d' "$source_file" > "$models/${group}_R.v"
  for flavour in L SL; do
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_${flavour}/g" "$models/${group}_R.v" > "$models/${group}_${flavour}.v"
  done
done
for flavour in L R SL; do
  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_${flavour}/g" "$kit/empty.v" > "$models/empty_${flavour}.v"
done

# Build
echo "scan_shift: building the netlist simulation in $out"
start=$(date +%s)
if ! verilator --binary --timing -j 4 --build-jobs 4 -O1 --timescale 1ns/1ps --x-initial unique \
    -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    --top-module scan_shift_tb -Mdir "$out/obj" -o scan_shift \
    "$models"/*.v tests/scan/asap7_sequential.v tb/models/fakeram7_256x32.sv tb/models/fakeram_256x64.sv \
    "$out/netlist.v" tests/scan/scan_shift_tb.sv > "$out/build.log" 2>&1; then
  grep -m 10 '%Error' "$out/build.log"
  echo "scan_shift: FAIL, build stopped, see $out/build.log"
  exit 1
fi
echo "scan_shift: built in $(( $(date +%s) - start )) s"

# Shift
"$out/obj/scan_shift" +chains="$out/chains.txt" +verilator+rand+reset+2 > "$out/run.log" 2>&1
status=$?
grep -E '^(FIGURE|scan_shift: (PASS|FAIL|chain [0-9]+ FAIL))' "$out/run.log"
if [ $status -ne 0 ] || ! grep -q '^scan_shift: PASS' "$out/run.log"; then
  echo "scan_shift: FAIL, see $out/run.log"
  exit 1
fi
echo "scan_shift: PASS, every chain shifts its scan_in to its scan_out"
