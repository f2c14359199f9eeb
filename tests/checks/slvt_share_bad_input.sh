#!/usr/bin/env bash
# the SLVT check must reject a copy with just over 30% of its cells swapped to
# SLVT against a limit of 28%, report exactly that count, and accept the same
# copy against 32%
set -uo pipefail
cd "$(dirname "$0")/../.."
good=${1:-build/hru_lane/4_cts.odb}
work=build/checks_dev/slvt_share
bad=$work/swapped.odb
mkdir -p "$work"

openroad -python -exit tests/checks/swap_to_slvt.py "$good" "$bad" 30 > "$work/swap.log" 2>&1 || { cat "$work/swap.log"; exit 1; }
read -r slvt total < <(sed -n 's/^slvt \([0-9]*\) of \([0-9]*\) cells$/\1 \2/p' "$work/swap.log")
[ -n "${slvt:-}" ] || { echo "no SLVT count in $work/swap.log"; exit 1; }

if openroad -python -exit scripts/checks/slvt_share.py --design "$bad" --max-pct 28 > "$work/check_28.log" 2>&1; then
  echo "the SLVT check passed 30% SLVT cells against 28%"
  exit 1
fi
grep -E "^FAIL slvt/.*\($slvt of $total cells" "$work/check_28.log" || {
  echo "the check failed, but not with $slvt of $total SLVT cells"
  cat "$work/check_28.log"
  exit 1
}

openroad -python -exit scripts/checks/slvt_share.py --design "$bad" --max-pct 32 > "$work/check_32.log" 2>&1 || {
  echo "the SLVT check rejected 30% SLVT cells against 32%"
  cat "$work/check_32.log"
  exit 1
}
echo "the SLVT check rejected the swapped copy at 28% and accepted it at 32%"
