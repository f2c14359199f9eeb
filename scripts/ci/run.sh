#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."

log_dir=build/ci
rm -rf "$log_dir"
mkdir -p "$log_dir"

# one step: a name and a command; its log goes under build/ci
step() {
  local name=$1
  shift
  if "$@" > "$log_dir/$name.log" 2>&1; then
    echo "PASS $name"
  else
    echo "FAIL $name (log: $log_dir/$name.log)"
    tail -n 20 "$log_dir/$name.log"
    return 1
  fi
}

# a sign-off run passes only with exit 0 and a verdict that is not FAIL or ERROR
signoff_step() {
  signoff run "$@" || return 1
}

function_checks() {
  step model python3 tests/model_check.py
  step scale_equiv tests/checks/scale_equiv.sh
  step scale_equiv_bad_input tests/checks/scale_equiv_bad_input.sh
  step status_busy tests/checks/status_busy.sh build/checks/status_busy
  step status_busy_bad_input tests/checks/status_busy_bad_input.sh build/checks/status_busy_bad_input
  step lane_function signoff_step signoff/hru_lane.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_lane
  step top_function signoff_step signoff/hru.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_top
}

flow_checks() {
  step lane_flow make ci-flow THREADS=4
  step floorplan_bad_input tests/checks/floorplan_bad_input.sh
  step scan_shift_bad_input tests/checks/scan_shift_bad_input.sh
  step slvt_bad_input tests/checks/slvt_share_bad_input.sh build/hru_lane/3_global_place.odb
  step utilization_bad_input tests/checks/utilization_bad_input.sh build/hru_lane/3_global_place.odb
  step four_state_bad_input tests/checks/four_state_reset_bad_input.sh build/hru_lane/1_synth.v
  step lane_early signoff_step signoff/hru_lane.toml --early build/hru_lane/3_global_place.odb
  step top_synth make top-synth
  step top_early signoff_step signoff/hru.toml --early build/hru/1_synth.v
}

function_checks > "$log_dir/function.out" 2>&1 &
function_pid=$!
flow_checks > "$log_dir/flow.out" 2>&1 &
flow_pid=$!
wait $function_pid
wait $flow_pid

cat "$log_dir/function.out" "$log_dir/flow.out"
passed=$(cat "$log_dir/function.out" "$log_dir/flow.out" | grep -c '^PASS ')
failed=$(cat "$log_dir/function.out" "$log_dir/flow.out" | grep -c '^FAIL ')
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -eq 16 ]
