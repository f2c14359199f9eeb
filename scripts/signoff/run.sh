#!/usr/bin/env bash
# Release run: builds both levels at both steppings to GDS, runs signoff on
# each level and stepping, and runs the project's own checks on the final
# databases. Work that does not depend on other work runs side by side, so
# that the run fits in about five hours on 15 cores:
#   1. the lane to GDS and its views (and the top's synthesis beside it);
#   2. the top to its closed database, beside the lane's ECO, the lane's two
#      sign-off runs and the lane's own checks;
#   3. the top's ECO, the top's two sign-off runs and the top's own checks,
#      the comparison of both levels' timing views with flat timing among
#      them.
# Layout stages run at a pinned thread count (THREADS, 8 by default), so
# that they repeat exactly; each sign-off run has its own core count.
set -uo pipefail
cd "$(dirname "$0")/../.."

threads=${THREADS:-8}
log_dir=build/signoff_logs
mkdir -p "$log_dir/steps"
rm -f "$log_dir"/steps/*

stamp() { date -u +%FT%TZ; }

# an own check with a row of its name in signoff/pending
pending() {
  [[ -f signoff/pending ]] && grep -q "^$1[[:space:]]" signoff/pending
}

# one step: a name and a command; its line goes to steps/NAME, a failure is
# counted and the rest go on. A failing own check with a pending row is
# OPEN, and a passing one with a pending row fails, since its row must go.
step() {
  local name=$1
  shift
  local start=$SECONDS line
  echo "$(stamp) start $name"
  if "$@" > "$log_dir/$name.log" 2>&1; then
    if pending "$name"; then
      line="FAIL $name ($((SECONDS - start)) s, passes but has a row in signoff/pending)"
    else
      line="PASS $name ($((SECONDS - start)) s)"
    fi
  elif pending "$name"; then
    line="OPEN $name ($((SECONDS - start)) s, pending, log: $log_dir/$name.log)"
  else
    line="FAIL $name ($((SECONDS - start)) s, log: $log_dir/$name.log)"
  fi
  echo "$line" > "$log_dir/steps/$name"
  echo "$(stamp) $line"
  [[ $line == PASS* ]]
}

# signoff exits 0 on OPEN as well, so only its PASS line counts as a pass;
# an OPEN verdict is written as OPEN and counted apart
signoff_step() {
  local level=$1 cores=$2 start=$SECONDS line verdict
  local log="$log_dir/signoff_$level.log"
  echo "$(stamp) start signoff_$level"
  signoff run -j "$cores" --record "signoff/$level.toml" > "$log" 2>&1
  verdict=$(grep -E '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)' "$log" | tail -n 1)
  case $verdict in
    "SIGNOFF PASS"*) line="PASS signoff_$level ($((SECONDS - start)) s)" ;;
    "SIGNOFF OPEN"*) line="OPEN signoff_$level ($((SECONDS - start)) s, log: $log)" ;;
    *) line="FAIL signoff_$level ($((SECONDS - start)) s, ${verdict:-no verdict line}, log: $log)" ;;
  esac
  echo "$line" > "$log_dir/steps/signoff_$level"
  echo "$(stamp) $line"
}

lane_checks() {
  step scan_shift_lane python3 scripts/checks/scan_shift.py --level hru_lane \
    --netlist build/hru_lane/6_final.v --chains build/hru_lane/reports/scan_chains.txt \
    --work build/scan_shift/hru_lane
  step four_state_lane python3 scripts/checks/four_state_reset.py --level hru_lane \
    --netlist build/hru_lane/6_final.v
  step utilization_lane openroad -python -exit scripts/checks/utilization.py \
    --design build/hru_lane/6_final.odb --target 54
}

top_checks() {
  step flat_timing make flat-timing
  step flat_timing_bad_input tests/checks/flat_timing_bad_input.sh
  step view_timing make view-timing
  step view_timing_bad_input tests/checks/view_timing_bad_input.sh
  step clock_slew make clock-slew
  step clock_slew_bad_input tests/checks/clock_slew_bad_input.sh
  step four_state_top python3 scripts/checks/four_state_reset.py --level hru \
    --netlist build/hru/close/6_final.v --lane-netlist build/hru_lane/6_final.v
  step slvt_share openroad -python -exit scripts/checks/slvt_share.py \
    --design build/hru/close/6_final.odb --lane build/hru_lane/6_final.odb --max-pct 28
  step utilization_top openroad -python -exit scripts/checks/utilization.py \
    --design build/hru/close/6_final.odb --target 52
  step scan_shift_top python3 scripts/checks/scan_shift.py --level hru \
    --netlist build/hru/close/6_final.v --chains build/hru/reports/scan_chains.txt \
    --lane-netlist build/hru_lane/6_final.v --lane-chains build/hru_lane/reports/scan_chains.txt \
    --work build/scan_shift/hru_1040
  step floorplan_top_place make THREADS="$threads" floorplan-top
  step floorplan_top openroad -python -exit scripts/checks/check_floorplan.py --level hru \
    --design build/hru/close/6_final.odb
  step floorplan_top_bad_input tests/checks/floorplan_top_bad_input.sh
}

eco_checks() {
  step flat_timing_eco make flat-timing-eco
  step view_timing_eco make view-timing-eco
  step clock_slew_eco make clock-slew-eco
  step slvt_share_eco openroad -python -exit scripts/checks/slvt_share.py \
    --design build/hru/eco/7_eco.odb --lane build/hru_lane/eco/7_eco.odb --max-pct 32
  step scan_shift_top_eco python3 scripts/checks/scan_shift.py --level hru \
    --netlist build/hru/eco/7_eco.v --chains build/hru/reports/scan_chains.txt \
    --lane-netlist build/hru_lane/eco/7_eco.v --lane-chains build/hru_lane/reports/scan_chains.txt \
    --work build/scan_shift/hru_1000
  step floorplan_top_eco openroad -python -exit scripts/checks/check_floorplan.py --level hru \
    --design build/hru/eco/7_eco.odb
}

run_start=$SECONDS

# 1. the lane to GDS with its views; the top's synthesis needs no lane
step build_lane make -j 3 THREADS="$threads" lane-final lane-views top-synth

# 2. the top's build beside the lane's ECO, sign-off and own checks
step build_top make -j 2 THREADS="$threads" top-final &
top_pid=$!
signoff_step hru_lane 4 &
lane_signoff_pid=$!
lane_checks &
lane_checks_pid=$!
step build_lane_eco make THREADS="$threads" lane-eco
signoff_step hru_lane_1000 3 &
lane_1000_pid=$!
wait "$top_pid"

# 3. the top's sign-off at 1,040 ps (its levels check reads the lane's run),
# the top's ECO, then the sign-off at 1,000 ps, with the own checks beside
top_checks &
top_checks_pid=$!
wait "$lane_signoff_pid"
signoff_step hru 7 &
hru_pid=$!
step build_top_eco make THREADS="$threads" top-eco
eco_checks &
eco_checks_pid=$!
wait "$lane_1000_pid"
signoff_step hru_1000 6 &
hru_1000_pid=$!

wait "$lane_checks_pid" "$top_checks_pid" "$eco_checks_pid" "$hru_pid" "$hru_1000_pid"

echo
cat "$log_dir"/steps/*
total=$(cat "$log_dir"/steps/* | wc -l)
passed=$(grep -c '^PASS' "$log_dir"/steps/*  | awk -F: '{s += $2} END {print s}')
open=$(grep -c '^OPEN' "$log_dir"/steps/* | awk -F: '{s += $2} END {print s}')
failed=$((total - passed - open))
echo "signoff: $passed passed, $open open, $failed failed, $(( (SECONDS - run_start) / 60 )) min"
[ "$failed" -eq 0 ] && [ "$open" -eq 0 ]
