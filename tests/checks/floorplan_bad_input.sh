#!/usr/bin/env bash
# the floorplan check must reject a lane whose SRAM faces away from the strip
set -uo pipefail
good=build/hru_lane/3_global_place.odb
bad=build/ci/turned_macro.odb
mkdir -p build/ci
openroad -python -exit tests/checks/turn_macro.py "$good" "$bad" || exit 1
if openroad -python -exit scripts/checks/check_floorplan.py --level hru_lane --design "$bad" > build/ci/turned_macro.log 2>&1; then
  echo "the floorplan check passed a turned SRAM"
  exit 1
fi
grep -E "^FAIL macros/orientation" build/ci/turned_macro.log || { echo "the check failed, but not on the orientation"; cat build/ci/turned_macro.log; exit 1; }
echo "the floorplan check rejected the turned SRAM"
