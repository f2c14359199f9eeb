#!/usr/bin/env bash
# Writes the excerpt of a release run that runs/release-*.txt keeps: the
# run's step lines, each configuration's verdict and failed items, the own
# checks that failed or are open, and the top's stage summaries.
# usage: scripts/signoff/run_excerpt.sh STEP_LINES BUILD_DIR HEADER > runs/release-N.txt
# STEP_LINES is the output of make signoff, BUILD_DIR the run's build folder.
set -eu
steps=$1; build=$2; header=$3
[ -r "$steps" ] || { echo "run_excerpt: no step lines at $steps" >&2; exit 1; }
[ -d "$build" ] || { echo "run_excerpt: no build folder at $build" >&2; exit 1; }
echo "$header"
echo "(excerpt written by scripts/signoff/run_excerpt.sh)"
echo
echo "steps:"
cat "$steps"
echo
echo "verdicts and failures:"
for f in signoff_hru_lane signoff_hru_lane_1000 signoff_hru signoff_hru_1000; do
  log=$build/signoff_logs/$f.log
  if [ ! -f "$log" ]; then
    echo "$f.log: not reached"
    continue
  fi
  grep -E "^(FAIL|OPEN) |^        fail |^SIGNOFF" "$log" | sed "s|^|$f.log:|; s|$build/|build/|g" | cut -c1-300 || true
done
echo
echo "own checks that failed or are open:"
for f in flat_timing flat_timing_eco view_timing view_timing_eco; do
  log=$build/signoff_logs/$f.log
  [ -f "$log" ] || continue
  grep -E "VIOLATED|FAIL|kinder than" "$log" | grep -v "^make" | sed "s|^|$f.log:|; s|$build/|build/|g" | cut -c1-300 || true
done
echo
echo "top stage reports (build/hru/reports):"
for r in cts_timing grt_timing grt_repaired_timing final_timing close/6_fix_after close/eco_after eco/eco_after; do
  file=$build/hru/reports/$r.txt
  [ -f "$file" ] && echo "-- $r.txt: $(grep -v clock_period "$file" | tr '\n' ' ')"
done
exit 0
