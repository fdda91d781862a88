#!/bin/sh
# Counter saturation proofs
# Proves for the RX counters and the TX histogram that no 48-bit counter goes
# down or jumps by more than one word's count, then shows that the proofs fail
# on copies whose counters wrap or keep a carry.
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/formal
rm -rf "$build"
mkdir -p "$build"
passed=0
failed=0

# Write and run one job; prints the verdict word
prove() {
  job=$1
  harness=$2
  source=$3
  mkdir -p "$build/$job"
  cat > "$build/$job/job.sby" <<JOB
[options]
mode prove
depth 8
multiclock on

[engines]
smtbmc yices

[script]
read_slang $(basename "$source") dm_clock_gate.sv ICGx2_ASAP7_75t_L.sv
read_verilog -sv -formal $harness.sv
prep -top $harness

[files]
$root/tests/formal/$harness.sv
$source
$root/rtl/dm_clock_gate.sv
$root/tb/models/ICGx2_ASAP7_75t_L.sv
JOB
  (cd "$build/$job" && timeout 600 sby -f job.sby > sby.log 2>&1) || true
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

for pair in "counter_saturation dm_rx_counters.sv" "histogram_saturation dm_tx_histogram.sv"; do
  set -- $pair
  harness=$1
  module=$2

  echo "formal: proving $harness"
  expect "$harness" "$(prove "$harness" "$harness" "$root/rtl/$module")" pass

  mkdir -p "$build/${harness}_wrap" "$build/${harness}_carry"
  fault "$module" "${harness}_wrap" 's/full <= 1.b1;/high <= high + 24'"'"'d1;/'
  expect "${harness}_wrap" "$(prove "${harness}_wrap" "$harness" "$build/${harness}_wrap/$module")" fail

  fault "$module" "${harness}_carry" 's/        carry <= 1.b0;\(.*\)$/        carry <= carry;\1/'
  expect "${harness}_carry" "$(prove "${harness}_carry" "$harness" "$build/${harness}_carry/$module")" fail
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
