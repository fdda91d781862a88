#!/bin/sh
# Layout netlist against the RTL
# Usage: tools/eqcheck.sh NETLIST STAGES_DIR WORK_DIR RTL_FILE...
# Environment: LIBERTY (the slow corner's files), TOP, SCAN_OUT (the scan output port), EQCHECK_THREADS (8).
# Passes only on exit 0 of the checker: 1 is a difference and 2 no answer.
set -eu

netlist=$1
stages=$2
work=$3
shift 3

# The checker refuses paths through links and inputs in its own folder
mkdir -p "$work"
work=$(readlink -f "$work")
inputs=$work/in
rm -rf "$inputs"
mkdir -p "$inputs"
log=$work/eqcheck.log

# Reference from the RTL, without the scan outputs that stitching drives
lib_flags=""
for lib in $LIBERTY; do
    lib_flags="$lib_flags --lib $lib"
done
echo "eqcheck: writing the reference from the RTL"
gatesyn ref --top "$TOP" $lib_flags --remove-port "$SCAN_OUT" --findings "$inputs/ref.findings" \
    -o "$inputs/ref.v" "$@" > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log"; exit 1; }

# Netlist copy without the scan outputs
echo "eqcheck: taking $SCAN_OUT off a copy of $netlist"
$PYTHON - "$netlist" "$inputs/net.v" "$SCAN_OUT" <<'PY'
import re, sys
source, target, port = sys.argv[1:]
text = open(source).read()
head, body = text.split(";", 1)
head = re.sub(r",\s*\\?%s\b" % re.escape(port), "", head)
head = re.sub(r"\(\s*\\?%s\s*,\s*" % re.escape(port), "(", head)
body, count = re.subn(r"\boutput(\s*\[[^\]]*\])?\s+%s\s*;" % re.escape(port), r"wire\1 %s;" % port, body, count=1)
if count != 1:
    sys.exit(f"eqcheck: no output declaration of {port} in {source}")
open(target, "w").write(head + ";" + body)
PY
cp -r "$stages" "$inputs/stages"

# Job: clocks, held scan enable, the AXI clock derived inside
cat > "$work/job.yaml" <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$TOP'
verilog_design2_top: '$TOP'
liberty_files: [$(echo $LIBERTY | sed "s/[^ ][^ ]*/'&'/g; s/ /, /g")]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
report_json: 'report.json'
budget_wall_s: 1800
threads: ${EQCHECK_THREADS:-8}
YAML

echo "eqcheck: proving $netlist, log $log"
status=0
(cd "$work" && eqcheck --config job.yaml) > "$log" 2>&1 || status=$?
tail -5 "$log"
if [ "$status" -ne 0 ]; then
    echo "eqcheck: failed with exit $status (1 differs, 2 no answer)"
    exit 1
fi
echo "eqcheck: equivalent"
