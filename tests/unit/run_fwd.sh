#!/bin/sh
# Build and run the forward engine unit testbench with the open simulator
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit_fwd}
seeds=${SEEDS:-"1 2 3"}
mkdir -p "$build"
cd "$root"

echo "run_fwd: building in $build"
verilator --binary --timing -j 2 -Wno-fatal -Wno-INITIALDLY -Wno-WIDTHEXPAND \
  --top-module fwd_engine_tb -Mdir "$build/obj" -o Vfwd_engine_tb \
  -f tests/unit/fwd_files.f > "$build/build.log" 2>&1 || {
  echo "run_fwd: build failed, see $build/build.log"
  exit 1
}

status=0
for seed in $seeds; do
  log="$build/run_seed$seed.log"
  echo "run_fwd: seed $seed"
  if "$build/obj/Vfwd_engine_tb" +verilator+seed+"$seed" > "$log" 2>&1 \
     && grep -q "^PASS fwd_engine_tb" "$log"; then
    grep "^FIGURE" "$log" | sed 's/^/  /'
    echo "run_fwd: seed $seed passed"
  else
    grep -m 10 -E "^ERROR|^FAIL|%Error|%Fatal" "$log" | sed 's/^/  /' || true
    echo "run_fwd: seed $seed FAILED, see $log"
    status=1
  fi
done
exit $status
