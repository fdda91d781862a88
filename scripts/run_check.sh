#!/usr/bin/env bash
# Run one check, keep its log and show its progress and figures
# Usage: scripts/run_check.sh NAME LOG COMMAND...
set -u
name=$1
log=$2
shift 2
mkdir -p "$(dirname "$log")"

# Show the check's own lines as they come, keep the tool's chatter in the log
echo "$name: running, log $log"
"$@" 2>&1 | tee "$log" | grep --line-buffered -E '^(FIGURE|PASS|FAIL|[a-z0-9_]+: )'
status=${PIPESTATUS[0]}

# A check that printed no figure did not run
if ! grep -q '^FIGURE ' "$log"; then
  echo "$name: FAIL, the check printed no figure (exit $status), see $log"
  tail -5 "$log" | sed 's/^/  /'
  exit 1
fi
if [ "$status" -ne 0 ]; then
  echo "$name: FAIL (exit $status)"
  exit 1
fi
echo "$name: PASS"
