#!/usr/bin/env bash
# the floorplan check must reject a placed top with a turned mask SRAM, two
# north pins swapped, a west pin beside the SRAMs or a signal wire on M8,
# each on exactly its own rule, beside whatever the good database already
# fails
set -uo pipefail
cd "$(dirname "$0")/../.."
good=${1:-build/hru/3_place.odb}
work=build/checks_dev/floorplan_top
mkdir -p "$work"

check() {
  openroad -python -exit scripts/checks/check_floorplan.py --level hru --design "$2" > "$work/$1.log" 2>&1
}

failed_rules() {
  sed -n 's/^FAIL \([^ ]*\): .*/\1/p' "$work/$1.log" | sort
}

ran() {
  grep -q "^FLOORPLAN CHECK \(PASS\|FAIL\)" "$work/$1.log"
}

# good database
check good "$good"
ran good || { echo "the check did not run on $good"; cat "$work/good.log"; exit 1; }
failed_rules good > "$work/good.rules"

# one fault to each copy
status=0
for case in "turn macros/orientation/u_mask_store.gen_slot[1].u_sram.u_macro" "swap pins/north/order" \
  "lower pins/west/span" "raise layers/signals"; do
  read -r fault rule <<< "$case"
  bad=$work/$fault.odb
  openroad -python -exit tests/checks/edit_top_floorplan.py "$good" "$bad" "$fault" > "$work/${fault}_edit.log" 2>&1 \
    || { echo "could not write the $fault copy"; cat "$work/${fault}_edit.log"; exit 1; }
  if grep -qxF "$rule" "$work/good.rules"; then
    echo "the good database already fails $rule, so the $fault copy proves nothing"
    status=1
    continue
  fi
  if check "$fault" "$bad"; then
    echo "the floorplan check passed the $fault copy"
    status=1
    continue
  fi
  ran "$fault" || { echo "the check did not run on the $fault copy"; cat "$work/$fault.log"; exit 1; }
  added=$(comm -13 "$work/good.rules" <(failed_rules "$fault"))
  cleared=$(comm -23 "$work/good.rules" <(failed_rules "$fault"))
  if [ "$added" != "$rule" ] || [ -n "$cleared" ]; then
    echo "the $fault copy changed other rules than $rule: new failures [${added//$'\n'/ }], cleared [${cleared//$'\n'/ }]"
    status=1
    continue
  fi
  grep -F "FAIL $rule:" "$work/$fault.log"
  echo "the floorplan check rejected the $fault copy on $rule alone"
done
exit $status
