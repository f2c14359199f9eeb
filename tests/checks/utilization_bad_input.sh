#!/usr/bin/env bash
# the utilization check must reject a lane whose figure lies outside the band,
# first by a target moved away from the measured figure, then by a copy with
# added tap cells (which count) and decap cells (which do not)
set -uo pipefail
cd "$(dirname "$0")/../.."
good=${1:-build/hru_lane/4_cts.odb}
work=build/checks_dev/utilization
mkdir -p "$work"

check() {
  local log=$1
  shift
  openroad -python -exit scripts/checks/utilization.py "$@" > "$work/$log.log" 2>&1
}

figure() {
  sed -n 's/^\(PASS\|FAIL\) utilization\/[^:]*: \([0-9.]*\)%.*/\2/p' "$work/$1.log"
}

# measured figure
check measured --design "$good" --target 54
measured=$(figure measured)
[ -n "$measured" ] || { echo "no figure from the check"; cat "$work/measured.log"; exit 1; }

# moved target
far=$(python3 -c "print(round($measured + 5, 2))")
near=$(python3 -c "print(round($measured + 2, 2))")
if check far --design "$good" --target "$far"; then
  echo "the utilization check passed $measured% against a target of $far%"
  exit 1
fi
grep -q "^FAIL utilization/" "$work/far.log" || { echo "the check failed, but not on the figure"; cat "$work/far.log"; exit 1; }
check near --design "$good" --target "$near" || { echo "the check rejected $measured% against $near%"; cat "$work/near.log"; exit 1; }

# padded copy
bad=$work/padded.odb
openroad -python -exit tests/checks/pad_cells.py "$good" "$bad" 8 > "$work/pad.log" 2>&1 || { cat "$work/pad.log"; exit 1; }
expected=$(sed -n 's/^expected \([0-9.]*\)%$/\1/p' "$work/pad.log")
[ -n "$expected" ] || { echo "no expected figure in $work/pad.log"; exit 1; }
if check padded --design "$bad" --target "$measured"; then
  echo "the utilization check passed a copy padded by 8 points"
  exit 1
fi
[ "$(figure padded)" = "$expected" ] || {
  echo "the check measured $(figure padded)% on the padded copy, expected $expected%"
  exit 1
}
echo "the utilization check rejected $measured% against $far%, the padded copy at $expected%, and accepted $measured% against $near%"
