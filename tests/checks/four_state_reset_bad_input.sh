#!/usr/bin/env bash
# the four-state check must report sum_done unknown on a lane netlist in which
# the reset of the reader's active flag is cut, and not on the netlist itself
set -uo pipefail
cd "$(dirname "$0")/../.."
good=${1:-build/hru_lane/1_synth.v}
work=build/fourstate/bad_input
bad=$work/cut_reset.v
mkdir -p "$work"

python3 tests/checks/cut_reset.py "$good" "$bad" --flop u_reader.active_reg --reset rst_q_reg.QN --active low \
  > "$work/cut.log" 2>&1 || { cat "$work/cut.log"; exit 1; }
cat "$work/cut.log"

# the lane netlist as it is
python3 scripts/checks/four_state_reset.py --level hru_lane --netlist "$good" --cycles 200 \
  --out "$work/good" > "$work/good.log" 2>&1
[ $? -le 1 ] || { echo "the check could not run on $good"; cat "$work/good.log"; exit 1; }
grep -q "^FOUR-STATE CHECK " "$work/good.log" || { echo "no verdict on $good"; cat "$work/good.log"; exit 1; }
if grep -q "^X sum_done " "$work/good.log"; then
  echo "sum_done is already unknown in $good"
  exit 1
fi

# the copy with the cut
python3 scripts/checks/four_state_reset.py --level hru_lane --netlist "$bad" --cycles 200 \
  --out "$work/bad" > "$work/bad.log" 2>&1
status=$?
if [ $status -ne 1 ]; then
  echo "the four-state check returned $status on the cut netlist, expected 1"
  cat "$work/bad.log"
  exit 1
fi
grep -E "^X sum_done " "$work/bad.log" || { echo "the check failed, but not on sum_done"; cat "$work/bad.log"; exit 1; }
echo "the four-state check found sum_done unknown after the cut reset"
