#!/usr/bin/env bash
# Damaged cases for the layout checks
set -u
placed_def=$1
sdc=$2
log=$3
openroad=${OPENROAD:-openroad}
python=${PYTHON:-python3}
failures=0

# Count a case as caught only where a check reports FAIL, so that a crash is no catch
expect_fail() {
    local case=$1
    shift
    echo "Case $case"
    if "$@" > "$log" 2>&1; then
        echo "  passed, but must fail"
        failures=$((failures + 1))
    elif grep "^FAIL" "$log" | grep -v "^FAIL utilization" | grep -q .; then
        grep "^FAIL" "$log" | grep -v "^FAIL utilization" | head -3 | sed 's/^/  /'
    else
        echo "  stopped without a FAIL line:"
        tail -5 "$log" | sed 's/^/  /'
        failures=$((failures + 1))
    fi
}

for case in tests/cases/layout/floorplan_*.tcl; do
    expect_fail "$case" env CHECK_DEF="$placed_def" CHECK_CASE="$case" \
        "$openroad" -no_init -exit scripts/check_floorplan.tcl
done
for case in tests/cases/layout/design_*.tcl; do
    expect_fail "$case" env FLOW_DEF="$placed_def" FLOW_SDC="$sdc" CHECK_CASE="$case" CHECK_GRID=0 \
        "$openroad" -no_init -exit flow/check_design.tcl
done

# Run the constraint case through the log check that CI applies
case=tests/cases/layout/unmatched_constraint.sdc
echo "Case $case"
FLOW_DEF="$placed_def" FLOW_SDC="$case" CHECK_GRID=0 "$openroad" -no_init -exit flow/check_design.tcl > "$log" 2>&1
if "$python" flow/check_log.py "$log" > "$log.result"; then
    echo "  passed, but must fail"
    failures=$((failures + 1))
else
    head -2 "$log.result" | sed 's/^/  /'
fi

cases=$(ls tests/cases/layout/floorplan_*.tcl tests/cases/layout/design_*.tcl | wc -l)
echo "$((cases + 1 - failures)) passed, $failures failed"
exit $((failures > 0))
