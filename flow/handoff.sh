#!/usr/bin/env bash
# Arete-DM hand-off views of one revision
#
# Usage: flow/handoff.sh REVISION ROUTED_DB FINAL_DIR SPEF_DIR OUT_DIR SDC...
# The layout command comes from HANDOFF_PNR, the design name from HANDOFF_TOP, and the stem of the
# final files from HANDOFF_NAME (the design name by default).
set -euo pipefail

revision=$1
routed_db=$2
final_dir=$3
spef_dir=$4
out=$5
shift 5
sdcs=("$@")
top=${HANDOFF_TOP:-arete_dm}
name=${HANDOFF_NAME:-$top}
pnr=${HANDOFF_PNR:?HANDOFF_PNR must give the layout command}

fail() {
  echo "handoff $revision: FAIL, $*"
  exit 1
}

# Check the inputs
for file in "$routed_db" "$final_dir/$name.gds" "$final_dir/$name.v" "$final_dir/$name.def" "${sdcs[@]}"; do
  [[ -f $file ]] || fail "no file $file"
done
func_sdc=""
for sdc in "${sdcs[@]}"; do
  [[ $(basename "$sdc") == func.sdc ]] && func_sdc=$sdc
done
[[ -n $func_sdc ]] || fail "no func.sdc among ${sdcs[*]}"

rm -rf "$out"
mkdir -p "$out/sdc" "$out/logs"

# Copy the layout, the netlist and the constraints of each mode
echo "handoff $revision: copying GDS, DEF and netlist into $out"
# The cell is the design in both revisions, so every view takes the design's name.
for kind in gds def v; do
  cp "$final_dir/$name.$kind" "$out/$top.$kind"
done

# Write each mode's constraints out whole, with the port budgets resolved on this layout
for sdc in "${sdcs[@]}"; do
  mode=$(basename "$sdc" .sdc)
  log=$out/logs/sdc_$mode.log
  if ! env FLOW_INPUT="$routed_db" MODE_SDC="$sdc" MODE_SDC_OUT="$out/sdc/$mode.sdc" FLOW_TOP="$top" \
      FLOW_BUILD_DIR="$out/logs" $pnr flow/mode_sdc.tcl > "$log" 2>&1; then
    tail -20 "$log"
    fail "the $mode constraints were not written, see $log"
  fi
  echo "handoff $revision: wrote sdc/$mode.sdc"
done

# Take sign-off's parasitics per corner, or extract them where sign-off has not run
declare -A tag=([slow]=SS [fast]=FF)
for corner in slow fast; do
  spef=$spef_dir/${tag[$corner]}.spef
  view_spef=""
  if [[ -f $spef ]]; then
    cp "$spef" "$out/${top}_${tag[$corner]}.spef"
    view_spef=$out/${top}_${tag[$corner]}.spef
    echo "handoff $revision: $corner corner timed on sign-off's $spef"
  else
    echo "handoff $revision: note, no sign-off parasitics at $spef, the $corner views extract their own"
  fi

  # Write the timing model of this corner in a session of its own
  log=$out/logs/views_$corner.log
  if ! env FLOW_INPUT="$routed_db" VIEW_CORNER=$corner VIEW_DIR="$out" VIEW_SDC="$func_sdc" VIEW_SPEF="$view_spef" \
      FLOW_TOP="$top" FLOW_BUILD_DIR="$out/logs" $pnr flow/views.tcl > "$log" 2>&1; then
    tail -20 "$log"
    fail "the $corner views stopped, see $log"
  fi
  grep -E "^worst slack" "$log" | sed "s/^/handoff $revision: $corner /"
  if [[ -z $view_spef ]]; then
    mv "$out/${top}_$corner.spef" "$out/${top}_${tag[$corner]}.spef"
  fi
done

# List the files with their checksums
for file in "$top.gds" "$top.lef" "$top.def" "$top.v" "${top}_slow.lib" "${top}_fast.lib" "${top}_SS.spef" "${top}_FF.spef"; do
  [[ -f $out/$file ]] || fail "the view $file was not written"
done
(
  cd "$out"
  echo "# Arete-DM $revision hand-off views, written by flow/handoff.sh"
  find . -type f ! -path './logs/*' ! -name files.txt | sort | while read -r file; do
    printf '%s  %s\n' "$(sha256sum "$file" | cut -c1-64)" "${file#./}"
  done
) > "$out/files.txt"
echo "handoff $revision: PASS, $(($(wc -l < "$out/files.txt") - 1)) files listed in $out/files.txt"
