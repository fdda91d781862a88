#!/usr/bin/env bash
# Bad inputs for the own checks
set -u
checks=${CHECKS:-build/checks}
placed=${PLACED_DEF:-build/flow/5_place.def}
layout=${CHECK_LAYOUT:-$placed}
netlist=${NETLIST:-build/flow/synth/arete_dm.v}
openroad=${OPENROAD:-openroad}
python=${PYTHON:-python3}
out=$checks/bad_inputs
mkdir -p "$out"
caught=0
missed=0

# Count a case as caught only where the check exits non-zero with a FAIL line of its own
expect_fail() {
  local case=$1
  shift
  local log=$out/$case.log
  echo "Case $case"
  if "$@" > "$log" 2>&1; then
    echo "  passed, but must fail"
    missed=$((missed + 1))
  elif grep -E "FAIL" "$log" | grep -v "printed no figure" | grep -q .; then
    grep -E "FAIL" "$log" | head -3 | sed 's/^/  /'
    caught=$((caught + 1))
  else
    echo "  stopped without a FAIL line:"
    tail -3 "$log" | sed 's/^/  /'
    missed=$((missed + 1))
  fi
}

# Clock tree check on the placed layout, whose clocks are still ideal
expect_fail clock_ideal env CHECK_DEF="$placed" "$openroad" -no_init -exit scripts/clock_check.tcl

# Clock tree check with spares on and a spare flop limit of 0.1 ps, which a layout without spares fails too
expect_fail spare_clock_tight env FLOW_SETTINGS=tests/cases/checks/spare_clock_tight.tcl CHECK_DEF="$layout" \
  "$openroad" -no_init -exit scripts/clock_check.tcl

# Vt mix of a layout copy in which every RVT cell became SLVT and every rebuffer a hold buffer
damaged=$out/vt_damaged.def
sed -e 's/_ASAP7_75t_R /_ASAP7_75t_SL /' -e 's/^\( *- \)rebuffer/\1hold/' "$layout" > "$damaged"
expect_fail vt_slvt_hold "$python" scripts/vt_share.py "$damaged" --synthesized "$netlist"
rm -f "$damaged"

# Utilization with 8,000 flops more, through the same target as the real run
expect_fail utilization_extra_cells env CHECK_CASE=tests/cases/checks/utilization_extra_cells.tcl \
  make -s check-utilization CHECK_LAYOUT="$layout" CHECKS="$out" OPENROAD="$openroad"

# Region utilization with the cells of tile 11 moved onto tile 0
expect_fail regions_tile_moved env CHECK_CASE=tests/cases/checks/regions_tile_moved.tcl \
  make -s check-regions CHECK_LAYOUT="$layout" CHECKS="$out" OPENROAD="$openroad"

# Scan shift with one chain tied off in the middle
expect_fail scan_broken_chain scripts/scan_shift.sh "$layout" --break-chain 7

# Four-state run with a divider that is never cleared
expect_fail xcheck_divider tools/xcheck.sh --damage rtl/dm_clock_reset.sv tests/cases/checks/xcheck_divider_not_cleared.sed

# B0 trial with data paths at half their early delay
expect_fail b0_fast_data env CHECK_DEF="$layout" CHECK_CORNER=fast CHECK_SDC=tests/cases/checks/b0_fast_data.sdc \
  "$openroad" -no_init -exit scripts/b0_trial.tcl

echo "$caught caught, $missed missed"
exit $((missed > 0))
