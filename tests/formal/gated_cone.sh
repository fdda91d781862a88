#!/bin/sh
# Gated flops in the request proofs
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/formal_cone
rm -rf "$build"
mkdir -p "$build"
failed=0

# Flatten one harness with gates and SRAMs as black boxes; prints the counts
cone() {
  job=$1
  harness=$2
  defines=$3
  shift 3
  yosys -q -l "$build/$job.log" -p "read_slang $* $root/tests/formal/$harness.sv --top $harness $defines;
    hierarchy -top $harness; proc; flatten; write_json $build/$job.json"
  python3 "$root/tests/formal/gated_cone.py" "$build/$job.json" > "$build/$job.txt" && result=clear || result=reached
  sed "s/^/gated cone: $job: /" "$build/$job.txt"
  echo "$result"
}

# Expect a result and count it
expect() {
  verdict=$(echo "$2" | tail -n 1)
  echo "$2" | sed '$d'
  if [ "$verdict" = "$3" ]; then
    echo "gated cone: $1: $verdict as expected"
  else
    echo "gated cone: $1: expected $3, got $verdict, see $build/$1.log"
    failed=$((failed + 1))
  fi
}

cut="$root/rtl/dm_pkg.sv $root/tests/formal/cut_cells.sv $root/tests/formal/cut_rams.sv"
tx="$root/rtl/dm_fwd_ram.sv $root/rtl/dm_fwd_engine.sv $root/rtl/dm_top_arbiter.sv $root/tests/formal/top_arbiter_check.sv"
rx="$root/rtl/dm_rx_dispatch.sv $root/rtl/dm_inv_ram.sv $root/rtl/dm_inv_engine.sv $root/rtl/dm_rx_collector.sv \
  $root/rtl/dm_top_arbiter.sv $root/tests/formal/top_arbiter_check.sv"

echo "gated cone: checking tx_top_requests"
expect tx_top_requests "$(cone tx_top_requests tx_top_requests "" $cut "$root/rtl/dm_tx_dispatch.sv" $tx)" clear

echo "gated cone: checking rx_top_requests"
expect rx_top_requests "$(cone rx_top_requests rx_top_requests "" $cut $rx)" clear
expect rx_top_requests_only "$(cone rx_top_requests_only rx_top_requests "-D REQUESTS_ONLY" $cut $rx)" clear

# Clock the dispatch pointer, readies and valids from the bus gate
sed 's/always_ff @(posedge clk) begin/always_ff @(posedge bus_clk) begin/' \
  "$root/rtl/dm_tx_dispatch.sv" > "$build/dm_tx_dispatch.sv"
if cmp -s "$root/rtl/dm_tx_dispatch.sv" "$build/dm_tx_dispatch.sv"; then
  echo "gated cone: the gated dispatch copy could not be made"
  exit 1
fi
expect tx_top_requests_gated_pointer "$(cone tx_top_requests_gated_pointer tx_top_requests "" $cut \
  "$build/dm_tx_dispatch.sv" $tx)" reached

[ "$failed" -eq 0 ]
