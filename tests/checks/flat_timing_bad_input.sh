#!/usr/bin/env bash
# flat timing must fail on the final netlists at a 500 ps clock, which no
# path of this design meets, and on a missing parasitics file
set -uo pipefail
cd "$(dirname "$0")/../.."
work=build/checks_dev/flat_timing
mkdir -p "$work"

if FLAT_MODE=func CLK_PERIOD=500 REPORT_DIR=$work/short sta -no_init -exit scripts/checks/flat_timing.tcl > "$work/short.log" 2>&1; then
  echo "flat timing passed a 500 ps clock"
  exit 1
fi
grep -q "^FLAT TIMING FAIL: negative slack" "$work/short.log" || {
  echo "flat timing failed at 500 ps, but not on negative slack"
  tail -n 20 "$work/short.log"
  exit 1
}
grep -E "^func +slow +setup +-" "$work/short/summary_func.txt" || {
  echo "no negative setup slack in $work/short/summary_func.txt"
  exit 1
}

if FLAT_MODE=func TOP_SPEF=$work/none.spef REPORT_DIR=$work/missing sta -no_init -exit scripts/checks/flat_timing.tcl > "$work/missing.log" 2>&1; then
  echo "flat timing passed without the top's parasitics"
  exit 1
fi
grep -q "^FLAT TIMING FAIL: missing $work/none.spef" "$work/missing.log" || {
  echo "flat timing failed without the top's parasitics, but did not name the file"
  tail -n 20 "$work/missing.log"
  exit 1
}
echo "flat timing rejected the 500 ps clock and the missing parasitics"
