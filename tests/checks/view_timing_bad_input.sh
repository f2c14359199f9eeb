#!/usr/bin/env bash
# the view comparison must fail on a lane view whose setup times at the
# global hold pin are 20 ps short, and on a missing parasitics file
set -uo pipefail
cd "$(dirname "$0")/../.."
work=build/checks_dev/view_timing
mkdir -p "$work"

# a copy of the slow lane view with the hold pin's setup tables 20 ps short
python3 - build/hru_lane/hru_lane_slow.lib "$work/hru_lane_slow_short.lib" <<'PY'
import re
import sys

text = open(sys.argv[1]).read()
start = text.index('pin("hold")')
end = text.index("\n    pin(", start + 1)
pin = text[start:end]
setup = pin.index("timing_type : setup_rising")
head, tail = pin[:setup], pin[setup:]
close = tail.index("\n      }\n")
shorter = lambda match: "values(" + re.sub(r"-?\d+\.\d+", lambda number: f"{float(number.group(0)) - 20.0:.5f}", match.group(1)) + ");"
group = re.sub(r"values\((.*?)\);", shorter, tail[:close])
if group == tail[:close]:
    sys.exit("no setup values found at the hold pin")
open(sys.argv[2], "w").write(text[:start] + head + group + tail[close:] + text[end:])
PY

# expect_failure CASE WHAT EXPECTED_LINE [ARGUMENT ...]: the check must fail
# in the case, with the expected line in its output or its summary
expect_failure() {
  local case=$1 what=$2 expected=$3
  shift 3
  if python3 scripts/checks/view_timing.py --stepping 1040 --out "$work/$case" --jobs 3 "$@" \
      > "$work/$case.log" 2>&1; then
    echo "view timing passed $what"
    exit 1
  fi
  grep -qs "$expected" "$work/$case.log" "$work/$case/summary.txt" || {
    echo "view timing failed $what, but not with '$expected'"
    tail -n 20 "$work/$case.log"
    exit 1
  }
}

expect_failure short "with the hold pin's setup 20 ps short" "lane u_lane0/hold slow setup: views" \
  --set LANE_SLOW_LIB="$work/hru_lane_slow_short.lib"
expect_failure missing "without the top's parasitics" "VIEW TIMING FAIL: missing $work/none.spef" \
  --set TOP_SPEF="$work/none.spef"

echo "view timing rejected the short setup times at the hold pin and the missing parasitics"
