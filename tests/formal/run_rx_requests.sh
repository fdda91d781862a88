#!/bin/sh
# Inverse top arbiter request proof
# Tries the request check of the forward arbiter's proof on the RX path. It
# passes only on a finished proof, and an undecided one fails.
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
job=$root/build/formal/rx_top_requests
rm -rf "$job"
mkdir -p "$job"

sources="rtl/dm_pkg.sv tests/formal/cut_cells.sv rtl/dm_rx_dispatch.sv rtl/dm_inv_ram.sv rtl/dm_inv_engine.sv
rtl/dm_rx_collector.sv rtl/dm_top_arbiter.sv tests/formal/top_arbiter_check.sv tests/formal/rx_top_requests.sv"

# Write the job
{
  printf '[options]\nmode prove\ndepth %s\n\n[engines]\nsmtbmc yices\n\n[script]\nread_slang' "${DEPTH:-2}"
  for source in $sources; do
    printf ' %s' "$(basename "$source")"
  done
  printf ' --top rx_top_requests\nprep -top rx_top_requests\n\n[files]\n'
  for source in $sources; do
    echo "$root/$source"
  done
} > "$job/job.sby"

echo "formal: trying rx_top_requests at depth ${DEPTH:-2}"
(cd "$job" && timeout 1800 sby -f job.sby > sby.log 2>&1) || true
grep -E "summary: (engine|  failed|successful)" "$job/sby.log" || true
if grep -q "DONE (PASS" "$job/sby.log"; then
  echo "formal: rx_top_requests: pass"
elif grep -q "DONE (FAIL" "$job/sby.log"; then
  echo "formal: rx_top_requests: fail, see $job/sby.log"
  exit 1
else
  echo "formal: rx_top_requests: undecided, see $job/sby.log"
  exit 1
fi
