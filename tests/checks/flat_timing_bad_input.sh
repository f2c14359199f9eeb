#!/usr/bin/env bash
# flat timing must fail on the final netlists at a 500 ps clock, which no
# path of this design meets, on a missing parasitics file, on a global
# hold path that it cannot find and without a corner
set -uo pipefail
cd "$(dirname "$0")/../.."
work=build/checks_dev/flat_timing
mkdir -p "$work"

# expect_failure CASE WHAT EXPECTED_LINE [VARIABLE=VALUE ...]: the check must
# fail in the case, with the expected line in its log
expect_failure() {
  local case=$1 what=$2 expected=$3
  shift 3
  if env FLAT_MODE=func FLAT_CORNER=slow REPORT_DIR="$work/$case" "$@" \
      sta -no_init -exit scripts/checks/flat_timing.tcl > "$work/$case.log" 2>&1; then
    echo "flat timing passed $what"
    exit 1
  fi
  grep -q "^FLAT TIMING FAIL: $expected" "$work/$case.log" || {
    echo "flat timing failed $what, but not with '$expected'"
    tail -n 20 "$work/$case.log"
    exit 1
  }
}

expect_failure short "at a 500 ps clock" "negative slack" CLK_PERIOD=500
grep -E "^func +slow +setup +-" "$work/short/summary_func_slow.txt" || {
  echo "no negative setup slack in $work/short/summary_func_slow.txt"
  exit 1
}

expect_failure missing "without the top's parasitics" "missing $work/none.spef" TOP_SPEF=$work/none.spef

# with the top's share of the global hold kept, the path ends at the buffer
# beside each lane's pin, and the check must fail for want of a path
expect_failure share "with no global hold path to judge" "no max path through u_lane0/hold" FLAT_KEEP_SHARE=1

expect_failure corner "without a corner" "FLAT_CORNER is slow or fast, not ''" FLAT_CORNER=

echo "flat timing rejected the 500 ps clock, the missing parasitics, a global hold with no path and a session without a corner"
