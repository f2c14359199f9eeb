#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."

work=build/checks_dev/scale_equiv
bad=$work/hru_scale_element_half_up.sv
mkdir -p "$work"

# round half up: ties round away from zero instead of to even
sed 's/round3 <= guard && (sticky || mantissa\[0\]);/round3 <= guard;/' rtl/top/hru_scale_element.sv > "$bad"
if cmp -s rtl/top/hru_scale_element.sv "$bad"; then
  echo "the rounding line was not found, so no fault was made"
  exit 1
fi

if tests/checks/scale_equiv.sh "$bad" "$work/build" > "$work/check.log" 2>&1; then
  echo "the equivalence check passed an element that rounds half up"
  exit 1
fi
grep -q "^MISMATCH " "$work/check.log" || { echo "the check failed, but not on a mismatch"; tail -n 20 "$work/check.log"; exit 1; }
grep -E "^SCALE EQUIVALENCE FAIL: [0-9]+ cases compared, [1-9][0-9]* mismatches" "$work/check.log" \
  || { echo "the check failed without a count of mismatches"; tail -n 20 "$work/check.log"; exit 1; }
echo "the equivalence check rejected the element that rounds half up"
