#!/usr/bin/env bash
# the clock slew check must fail on the closed top against a limit of 100
# ps, which its clock nets exceed
set -uo pipefail
cd "$(dirname "$0")/../.."
log=build/checks_dev/clock_slew/low.log
mkdir -p "$(dirname "$log")"

if make -s clock-slew CLOCK_SLEW_LIMIT=100 > "$log" 2>&1; then
  echo "clock slew passed against a limit of 100 ps"
  exit 1
fi
grep -Eq "^CLOCK SLEW FAIL: .* at [0-9.]+ ps$" "$log" || {
  echo "clock slew failed against a limit of 100 ps, but not on a clock net"
  tail -n 20 "$log"
  exit 1
}
echo "clock slew rejected the closed top against a limit of 100 ps"
