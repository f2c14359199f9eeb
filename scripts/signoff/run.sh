#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."

threads=${THREADS:-8}
log_dir=build/signoff_logs
mkdir -p "$log_dir"
results=()

# one step: a name and a command; a failure is counted and the rest go on
step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$log_dir/$name.log" 2>&1; then
    results+=("PASS $name ($((SECONDS - start)) s)")
  else
    results+=("FAIL $name ($((SECONDS - start)) s, log: $log_dir/$name.log)")
  fi
  echo "${results[-1]}"
}

# signoff exits 0 on OPEN as well, so only its PASS line counts here
signoff_level() {
  signoff run "signoff/$1.toml" | tee "$log_dir/verdict_$1.txt"
  grep -q "^SIGNOFF PASS" "$log_dir/verdict_$1.txt"
}

# layouts of both steppings
step build_lane make lane-final lane-views THREADS="$threads"
step build_top make top-final THREADS="$threads"
step build_lane_eco make lane-eco THREADS="$threads"
step build_top_eco make top-eco THREADS="$threads"

# sign-off, the lane first, since the top's levels check reads its run
step signoff_hru_lane signoff_level hru_lane
step signoff_hru signoff_level hru
step signoff_hru_lane_1000 signoff_level hru_lane_1000
step signoff_hru_1000 signoff_level hru_1000

# own checks on the final databases
step scan_shift_lane python3 scripts/checks/scan_shift.py --level hru_lane \
  --netlist build/hru_lane/6_final.v --chains build/hru_lane/reports/scan_chains.txt
step scan_shift_top python3 scripts/checks/scan_shift.py --level hru \
  --netlist build/hru/close/6_final.v --chains build/hru/reports/scan_chains.txt \
  --lane-netlist build/hru_lane/6_final.v --lane-chains build/hru_lane/reports/scan_chains.txt
step four_state_lane python3 scripts/checks/four_state_reset.py --level hru_lane \
  --netlist build/hru_lane/6_final.v
step four_state_top python3 scripts/checks/four_state_reset.py --level hru \
  --netlist build/hru/close/6_final.v --lane-netlist build/hru_lane/6_final.v
step slvt_share openroad -python -exit scripts/checks/slvt_share.py \
  --design build/hru/close/6_final.odb --lane build/hru_lane/6_final.odb --max-pct 28
step utilization_lane openroad -python -exit scripts/checks/utilization.py \
  --design build/hru_lane/6_final.odb --target 54
step utilization_top openroad -python -exit scripts/checks/utilization.py \
  --design build/hru/close/6_final.odb --target 52
step flat_timing make flat-timing
step flat_timing_bad_input tests/checks/flat_timing_bad_input.sh

# own checks on the second stepping
step scan_shift_top_eco python3 scripts/checks/scan_shift.py --level hru \
  --netlist build/hru/eco/7_eco.v --chains build/hru/reports/scan_chains.txt \
  --lane-netlist build/hru_lane/eco/7_eco.v --lane-chains build/hru_lane/reports/scan_chains.txt
step slvt_share_eco openroad -python -exit scripts/checks/slvt_share.py \
  --design build/hru/eco/7_eco.odb --lane build/hru_lane/eco/7_eco.odb --max-pct 32
step flat_timing_eco make flat-timing-eco

printf '%s\n' "${results[@]}"
failed=$(printf '%s\n' "${results[@]}" | grep -c '^FAIL')
echo "signoff: $(( ${#results[@]} - failed )) passed, $failed failed"
[ "$failed" -eq 0 ]
