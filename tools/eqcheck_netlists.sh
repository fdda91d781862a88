#!/bin/sh
# Layout netlist against an earlier layout netlist
# Usage: tools/eqcheck_netlists.sh GOLDEN CANDIDATE WORK_DIR
# Environment: LIBERTY (the slow corner's files), TOP.
# Registers are paired by name, scan included. Passes only on exit 0 of the checker.
set -eu

golden=$1
candidate=$2
work=$3

# The checker refuses paths through links and inputs in its own folder
mkdir -p "$work"
work=$(readlink -f "$work")
inputs=$work/in
rm -rf "$inputs"
mkdir -p "$inputs"
log=$work/eqcheck.log
for netlist in "$golden" "$candidate"; do
    if [ ! -f "$netlist" ]; then
        echo "eqcheck: FAIL, no netlist $netlist"
        exit 1
    fi
done
cp "$golden" "$inputs/golden.v"
cp "$candidate" "$inputs/candidate.v"

# Job: register by register, the AXI clock derived inside
cat > "$work/job.yaml" <<YAML
input_paths: ['in/golden.v', 'in/candidate.v']
verilog_design1_top: '$TOP'
verilog_design2_top: '$TOP'
liberty_files: [$(echo $LIBERTY | sed "s/[^ ][^ ]*/'&'/g; s/ /, /g")]
registers: paired
clock: ['clk']
control_rule: off
report_json: 'report.json'
budget_wall_s: 1800
threads: 6
YAML

echo "eqcheck: proving $candidate equal to $golden, log $log"
status=0
(cd "$work" && eqcheck --config job.yaml) > "$log" 2>&1 || status=$?
tail -5 "$log"
if [ "$status" -ne 0 ]; then
    echo "eqcheck: failed with exit $status (1 differs, 2 no answer)"
    exit 1
fi
echo "eqcheck: equivalent"
