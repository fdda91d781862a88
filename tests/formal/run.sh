#!/bin/sh
# Formal proofs
# Proves for the RX counters and the TX histogram that no 48-bit counter goes
# down or jumps by more than one word's count, that the AXI quiet register
# changes only at rising AXI edges, that each top arbiter sees at most one
# new request and one waiting request per cycle, and that the table loader
# drives no port while the datapath holds work, then shows that each proof
# fails on a faulty copy.
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/formal
rm -rf "$build"
mkdir -p "$build"
passed=0
failed=0

# Write and run one job on the harness and the given sources; prints the verdict word
prove() {
  job=$1
  harness=$2
  shift 2
  mkdir -p "$build/$job"
  {
    printf '[options]\nmode %s\ndepth %s\nmulticlock %s\n\n[engines]\nsmtbmc yices\n\n[script]\n' \
      "$mode" "$depth" "$multiclock"
    printf 'read_slang'
    for source in "$@"; do
      printf ' %s' "$(basename "$source")"
    done
    if [ "$multiclock" = on ]; then
      printf '\nread_verilog -sv -formal %s.sv\n' "$harness"
    else
      # A harness that looks into the design by hierarchical names goes through the same reader
      printf ' %s.sv --top %s%s\n' "$harness" "$harness" "$defines"
    fi
    printf 'prep -top %s\n%s\n[files]\n' "$harness" "$passes"
    echo "$root/tests/formal/$harness.sv"
    for source in "$@"; do
      echo "$source"
    done
  } > "$build/$job/job.sby"
  (cd "$build/$job" && timeout "$limit" sby -f job.sby > sby.log 2>&1) || true
  if grep -q "DONE (PASS" "$build/$job/sby.log"; then
    echo pass
  elif grep -q "DONE (FAIL" "$build/$job/sby.log"; then
    echo fail
  else
    echo none
  fi
}

# Expect a verdict and count it
expect() {
  if [ "$2" = "$3" ]; then
    echo "formal: $1: $2 as expected"
    passed=$((passed + 1))
  else
    echo "formal: $1: expected $3, got $2, see $build/$1/sby.log"
    failed=$((failed + 1))
  fi
}

# Make a faulty copy of a counter module
fault() {
  sed "$3" "$root/rtl/$1" > "$build/$2/$1"
  if cmp -s "$root/rtl/$1" "$build/$2/$1"; then
    echo "formal: the copy $2 could not be made"
    exit 1
  fi
}

mode=prove
depth=8
defines=
passes=
limit=600
multiclock=on
gate_files="$root/rtl/dm_clock_gate.sv $root/tb/models/ICGx2_ASAP7_75t_L.sv"
for pair in "counter_saturation dm_rx_counters.sv" "histogram_saturation dm_tx_histogram.sv"; do
  set -- $pair
  harness=$1
  module=$2

  echo "formal: proving $harness"
  expect "$harness" "$(prove "$harness" "$harness" "$root/rtl/$module" $gate_files)" pass

  mkdir -p "$build/${harness}_wrap" "$build/${harness}_carry"
  fault "$module" "${harness}_wrap" 's/full <= 1.b1;/high <= high + 24'"'"'d1;/'
  expect "${harness}_wrap" "$(prove "${harness}_wrap" "$harness" "$build/${harness}_wrap/$module" $gate_files)" fail

  fault "$module" "${harness}_carry" 's/        carry <= 1.b0;\(.*\)$/        carry <= carry;\1/'
  expect "${harness}_carry" "$(prove "${harness}_carry" "$harness" "$build/${harness}_carry/$module" $gate_files)" fail
done

# The AXI quiet register changes only at rising AXI edges (its multicycle path)
multiclock=off
clock_files="$root/rtl/dm_sync.sv $root/rtl/dm_clock_mux.sv $root/tb/models/AO22x2_ASAP7_75t_L.sv $root/tb/models/INVx1_ASAP7_75t_L.sv"
echo "formal: proving quiet_multicycle"
expect quiet_multicycle "$(prove quiet_multicycle quiet_multicycle "$root/rtl/dm_clock_reset.sv" $clock_files)" pass
mkdir -p "$build/quiet_multicycle_every_edge"
fault dm_clock_reset.sv quiet_multicycle_every_edge 's/end else if (!divided) begin/end else begin/'
expect quiet_multicycle_every_edge "$(prove quiet_multicycle_every_edge quiet_multicycle \
  "$build/quiet_multicycle_every_edge/dm_clock_reset.sv" $clock_files)" fail

# One new top request per cycle and no waiting request at the forward arbiter
# Clock gates are turned into flop enables and the SRAMs are cut out.
request_files="$root/rtl/dm_pkg.sv $root/tests/formal/cut_rams.sv $gate_files"
passes="flatten
formalff -declockgate"
tx_files="$root/rtl/dm_tx_dispatch.sv $root/rtl/dm_fwd_ram.sv $root/rtl/dm_fwd_engine.sv"
check_file="$root/tests/formal/top_arbiter_check.sv"
echo "formal: proving tx_top_requests"
expect tx_top_requests "$(prove tx_top_requests tx_top_requests $request_files $tx_files \
  "$root/rtl/dm_top_arbiter.sv" "$check_file")" pass

mkdir -p "$build/tx_top_requests_two_lanes"
fault dm_tx_dispatch.sv tx_top_requests_two_lanes 's/lane_valid <= take ? pointer : .0;/lane_valid <= take ? (pointer | pointer_next) : '"'"'0;/'
expect tx_top_requests_two_lanes "$(prove tx_top_requests_two_lanes tx_top_requests $request_files \
  "$build/tx_top_requests_two_lanes/dm_tx_dispatch.sv" "$root/rtl/dm_fwd_ram.sv" "$root/rtl/dm_fwd_engine.sv" \
  "$root/rtl/dm_top_arbiter.sv" "$check_file")" fail

mkdir -p "$build/tx_top_requests_repick"
fault dm_top_arbiter.sv tx_top_requests_repick 's/assign eligible = req & ~grant_q & ~rsp_valid_q;/assign eligible = req \& ~grant_q;/'
expect tx_top_requests_repick "$(prove tx_top_requests_repick tx_top_requests $request_files $tx_files \
  "$build/tx_top_requests_repick/dm_top_arbiter.sv" "$check_file")" fail

# One new top request per cycle and no waiting request at the inverse arbiter
# The gearbox is left out, so its readies are free. Faulty copies are checked
# by a bounded run from reset, because the first top request comes only after
# a word's 20 reads.
rx_files="$root/rtl/dm_rx_dispatch.sv $root/rtl/dm_inv_ram.sv $root/rtl/dm_inv_engine.sv $root/rtl/dm_rx_collector.sv"
echo "formal: proving rx_top_requests"
depth=2
expect rx_top_requests "$(prove rx_top_requests rx_top_requests $request_files $rx_files \
  "$root/rtl/dm_top_arbiter.sv" "$check_file")" pass

echo "formal: covering rx_top_requests"
mode=cover
depth=34
expect rx_top_requests_cover "$(prove rx_top_requests_cover rx_top_requests $request_files $rx_files \
  "$root/rtl/dm_top_arbiter.sv" "$check_file")" pass

mode=bmc
depth=8
mkdir -p "$build/rx_top_requests_two_lanes"
fault dm_rx_dispatch.sv rx_top_requests_two_lanes 's/lane_valid <= take ? pointer : .0;/lane_valid <= take ? (pointer | pointer_next) : '"'"'0;/'
expect rx_top_requests_two_lanes "$(prove rx_top_requests_two_lanes rx_top_requests $request_files \
  "$build/rx_top_requests_two_lanes/dm_rx_dispatch.sv" "$root/rtl/dm_inv_ram.sv" "$root/rtl/dm_inv_engine.sv" \
  "$root/rtl/dm_rx_collector.sv" "$root/rtl/dm_top_arbiter.sv" "$check_file")" fail

mkdir -p "$build/rx_top_requests_two_slots"
fault dm_rx_collector.sv rx_top_requests_two_slots 's/? pointer_next : .0;/? (pointer_next | {pointer_next[LANES-2:0], pointer_next[LANES-1]}) : '"'"'0;/'
expect rx_top_requests_two_slots "$(prove rx_top_requests_two_slots rx_top_requests $request_files \
  "$root/rtl/dm_rx_dispatch.sv" "$root/rtl/dm_inv_ram.sv" "$root/rtl/dm_inv_engine.sv" \
  "$build/rx_top_requests_two_slots/dm_rx_collector.sv" "$root/rtl/dm_top_arbiter.sv" "$check_file")" fail

# Check the request check alone on an arbiter that picks a lane twice
# The first requests come about 25 cycles after reset.
depth=32
defines=" -D REQUESTS_ONLY"
mkdir -p "$build/rx_top_requests_repick"
fault dm_top_arbiter.sv rx_top_requests_repick 's/assign eligible = req & ~grant_q & ~rsp_valid_q;/assign eligible = req \& ~grant_q;/'
expect rx_top_requests_repick "$(prove rx_top_requests_repick rx_top_requests $request_files $rx_files \
  "$build/rx_top_requests_repick/dm_top_arbiter.sv" "$check_file")" fail

# The register lock keeps the loader off the arbiters and the lanes
# Three proofs share one notion of work in flight: the registers and loader
# with the datapath reduced to its work and busy rules, one lane with its
# inputs free but the dispatches' hand-over rules, and the gearbox with both
# dispatches. Clock gates are turned into flop enables, so every gated flop
# keeps its value as in the design.
mode=prove
depth=12
defines=
limit=600
passes="flatten
formalff -declockgate"
lock_control_files="$root/rtl/dm_clock_reset.sv $root/rtl/dm_sync.sv $root/rtl/dm_clock_mux.sv \
  $root/tb/models/AO22x2_ASAP7_75t_L.sv $root/tb/models/INVx1_ASAP7_75t_L.sv \
  $root/rtl/dm_table_loader.sv $gate_files"
echo "formal: proving lock_control"
expect lock_control "$(prove lock_control lock_control "$root/rtl/dm_regs.sv" $lock_control_files)" pass

echo "formal: covering lock_control"
mode=cover
depth=16
expect lock_control_cover "$(prove lock_control_cover lock_control "$root/rtl/dm_regs.sv" $lock_control_files)" pass

# Faulty copies fail from reset, with a table access about 17 cycles in
mode=bmc
depth=20
mkdir -p "$build/lock_control_run_only"
fault dm_regs.sv lock_control_run_only 's/assign locked = run || !idle;/assign locked = run;/'
expect lock_control_run_only "$(prove lock_control_run_only lock_control \
  "$build/lock_control_run_only/dm_regs.sv" $lock_control_files)" fail

mkdir -p "$build/lock_control_no_busy"
fault dm_regs.sv lock_control_no_busy 's/idle <= !run && stop_count == SETTLE_CYCLES\[2:0\] && !any_busy;/idle <= !run \&\& stop_count == SETTLE_CYCLES[2:0];/'
expect lock_control_no_busy "$(prove lock_control_no_busy lock_control \
  "$build/lock_control_no_busy/dm_regs.sv" $lock_control_files)" fail

# The engines' own assertions are left out of the lane proof, because its
# loader and top responses are free
mode=prove
depth=6
passes="flatten
formalff -declockgate
chformal -remove -assert a:src=*dm_inv_engine.sv*"
lane_files="$root/rtl/dm_pkg.sv $root/rtl/dm_fwd_ram.sv $root/rtl/dm_inv_ram.sv $root/tests/formal/cut_rams.sv \
  $root/rtl/dm_inv_engine.sv $gate_files"
echo "formal: proving lock_lane"
expect lock_lane "$(prove lock_lane lock_lane "$root/rtl/dm_lane.sv" "$root/rtl/dm_fwd_engine.sv" $lane_files)" pass

echo "formal: covering lock_lane"
mode=cover
depth=34
expect lock_lane_cover "$(prove lock_lane_cover lock_lane "$root/rtl/dm_lane.sv" "$root/rtl/dm_fwd_engine.sv" $lane_files)" pass

mode=bmc
depth=32
mkdir -p "$build/lock_lane_output"
fault dm_fwd_engine.sv lock_lane_output 's/assign tx_busy = next_valid || active || tag1_valid || tag2_valid || out_valid;/assign tx_busy = next_valid || active || tag1_valid || tag2_valid;/'
expect lock_lane_output "$(prove lock_lane_output lock_lane "$root/rtl/dm_lane.sv" \
  "$build/lock_lane_output/dm_fwd_engine.sv" $lane_files)" fail

mode=prove
depth=6
passes="flatten
formalff -declockgate"
path_files="$root/rtl/dm_tx_gearbox.sv $root/rtl/dm_tx_dispatch.sv $gate_files"
echo "formal: proving lock_path"
expect lock_path "$(prove lock_path lock_path "$root/rtl/dm_rx_dispatch.sv" $path_files)" pass

mode=bmc
depth=12
mkdir -p "$build/lock_path_handover"
fault dm_rx_dispatch.sv lock_path_handover 's/assign busy = (|lane_valid) | (|sent_recently);/assign busy = |lane_valid;/'
expect lock_path_handover "$(prove lock_path_handover lock_path \
  "$build/lock_path_handover/dm_rx_dispatch.sv" $path_files)" fail
passes=

# Reach the deep cases without the invariants on request, because it takes minutes
if [ "${FORMAL_DEEP:-0}" = 1 ]; then
  echo "formal: covering rx_top_requests to depth 52"
  mode=cover
  depth=52
  defines=" -D REQUESTS_ONLY"
  limit=1800
  expect rx_top_requests_deep_cover "$(prove rx_top_requests_deep_cover rx_top_requests $request_files $rx_files \
    "$root/rtl/dm_top_arbiter.sv" "$check_file")" pass
else
  echo "formal: rx_top_requests_deep_cover: not run, set FORMAL_DEEP=1 (about 8 minutes)"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
