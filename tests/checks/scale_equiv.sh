#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."

element=${1:-rtl/top/hru_scale_element.sv}
work=${2:-build/scale_equiv}
reference=tests/scale/hru_scale_element_reference.sv

for file in "$element" "$reference" rtl/lane/lane_carry_save.sv tests/scale/scale_equiv.sv tests/scale/scale_equiv.cpp; do
  [ -f "$file" ] || { echo "SCALE EQUIVALENCE FAIL: missing $file"; exit 1; }
done
command -v verilator > /dev/null || { echo "SCALE EQUIVALENCE FAIL: no verilator"; exit 1; }

rm -rf "$work"
mkdir -p "$work"

if ! verilator --cc --exe --build -j 2 --top-module scale_equiv -Mdir "$work" \
    -CFLAGS -O2 -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O2 OPT_GLOBAL=-O2" -o scale_equiv \
    "$reference" "$element" rtl/lane/lane_carry_save.sv tests/scale/scale_equiv.sv \
    "$PWD/tests/scale/scale_equiv.cpp" > "$work/build.log" 2>&1; then
  tail -n 30 "$work/build.log"
  echo "SCALE EQUIVALENCE FAIL: the harness did not build (log: $work/build.log)"
  exit 1
fi

start=$SECONDS
timeout 600 "$work/scale_equiv" | tee "$work/run.log"
status=${PIPESTATUS[0]}
echo "run time $((SECONDS - start)) s"
if [ "$status" -ne 0 ]; then
  grep -q "^SCALE EQUIVALENCE FAIL" "$work/run.log" || echo "SCALE EQUIVALENCE FAIL: the harness ended with status $status"
  exit 1
fi
grep -q "^SCALE EQUIVALENCE PASS" "$work/run.log" || { echo "SCALE EQUIVALENCE FAIL: no verdict"; exit 1; }
