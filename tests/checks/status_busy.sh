#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."

# arguments after the work directory go to verilator
work=${1:-$(mktemp -d "${TMPDIR:-/tmp}/status_busy.XXXXXX")}
shift $(($# > 0 ? 1 : 0))
seed=${STATUS_BUSY_SEED:-1}
models=(tests/status/clock_gate_cell.sv tb/fakeram_256x64_sim_model.sv)
bench=tests/status/status_busy.sv

for tool in verilator python3 timeout; do
  command -v "$tool" > /dev/null || { echo "STATUS BUSY FAIL: no $tool"; exit 1; }
done
[ -f design.json ] || { echo "STATUS BUSY FAIL: missing design.json"; exit 1; }
mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
[ "${#rtl[@]}" -gt 0 ] && [ -n "${rtl[0]}" ] || { echo "STATUS BUSY FAIL: no RTL files in design.json"; exit 1; }
for file in "${models[@]}" "${rtl[@]}" "$bench"; do
  [ -f "$file" ] || { echo "STATUS BUSY FAIL: missing $file"; exit 1; }
done

rm -rf "$work/obj"
mkdir -p "$work"

start=$SECONDS
if ! timeout 1200 verilator --binary -j 2 --timescale 1ns/1ps -Wno-fatal --top-module status_busy \
    -Mdir "$work/obj" -o status_busy "$@" "${models[@]}" "${rtl[@]}" "$bench" > "$work/build.log" 2>&1; then
  tail -n 30 "$work/build.log"
  echo "STATUS BUSY FAIL: the bench did not build (log: $work/build.log)"
  exit 1
fi
echo "build time $((SECONDS - start)) s"

start=$SECONDS
timeout 300 "$work/obj/status_busy" +seed="$seed" > "$work/run.log" 2>&1
status=$?
grep -v '^STATUS BUSY ' "$work/run.log" | head -n 80
echo "run time $((SECONDS - start)) s (log: $work/run.log)"
if [ "$status" -eq 124 ]; then
  echo "STATUS BUSY FAIL: the bench timed out"
  exit 1
fi

summary=$(grep -E '^STATUS BUSY (PASS|FAIL): ' "$work/run.log" | tail -n 1)
pattern='^STATUS BUSY (PASS|FAIL): ([0-9]+) vectors, ([0-9]+) cycles checked .*, ([0-9]+) gaps \('
if ! [[ $summary =~ $pattern ]]; then
  echo "STATUS BUSY FAIL: no verdict from the bench (status $status)"
  exit 1
fi
echo "$summary"
verdict=${BASH_REMATCH[1]}
vectors=${BASH_REMATCH[2]}
cycles=${BASH_REMATCH[3]}
gaps=${BASH_REMATCH[4]}

if [ "$status" -ne 0 ] || [ "$verdict" != PASS ] || [ "$vectors" -eq 0 ] || [ "$cycles" -eq 0 ] || [ "$gaps" -ne 0 ]; then
  [ "$verdict" = FAIL ] || echo "STATUS BUSY FAIL: $vectors vectors, $cycles cycles checked, $gaps gaps, bench status $status"
  exit 1
fi
