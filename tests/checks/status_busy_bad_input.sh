#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."

work=${1:-$(mktemp -d "${TMPDIR:-/tmp}/status_busy_bad_input.XXXXXX")}
mkdir -p "$work"

# bit 3 forced clear for one edge halfway through the largest vector
if tests/checks/status_busy.sh "$work/build" +define+STATUS_BUSY_FORCED_GAP > "$work/check.log" 2>&1; then
  echo "the status check passed with bit 3 forced clear during a vector"
  exit 1
fi

forced=$(sed -n 's/^FAULT bit 3 forced clear after edge \([0-9]*\)$/\1/p' "$work/check.log")
if [ -z "$forced" ]; then
  echo "the check failed, but the fault was never made"
  tail -n 20 "$work/check.log"
  exit 1
fi
grep -q "^GAP at edge $forced: " "$work/check.log" \
  || { echo "the check failed, but not on a gap at edge $forced"; tail -n 20 "$work/check.log"; exit 1; }
grep -E "^STATUS BUSY FAIL: [1-9][0-9]* vectors, [1-9][0-9]* cycles checked .*, [1-9][0-9]* gaps \(" "$work/check.log" \
  || { echo "the check failed without a count of gaps"; tail -n 20 "$work/check.log"; exit 1; }
echo "the status check rejected bit 3 forced clear after edge $forced"
