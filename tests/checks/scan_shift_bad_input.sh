#!/usr/bin/env bash
# the scan shift check must reject a lane whose chain 0 skips one flop
set -uo pipefail
database=${1:-build/hru_lane/3_global_place.odb}
chains=${2:-build/hru_lane/reports/scan_chains.txt}
work=${3:-build/ci/scan_shift_bad_input}
mkdir -p "$work"

echo "read_db $database
write_verilog $work/good.v" > "$work/write_netlist.tcl"
openroad -exit -no_init "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 || { cat "$work/write_netlist.log"; exit 1; }

# The 600th flop of chain 0 takes the SI of the 599th, which leaves that
# flop out of the chain.
python3 - "$work/good.v" "$work/bad.v" "$chains" <<'EOF' || exit 1
import re
import sys

good, bad, report = sys.argv[1:]
lines = open(report).read().splitlines()
start = next(number for number, line in enumerate(lines) if line.startswith("chain 0 "))
skipped, bypassed = lines[start + 599].strip(), lines[start + 600].strip()
text = open(good).read()

def block(name):
    return re.search(r"^\s*\w+\s+\\?%s\s*\((.*?)\);" % re.escape(name), text, re.S | re.M)

source = re.search(r"\.SI\(([^)]*)\)", block(skipped).group(1)).group(1)
target = block(bypassed)
edited = re.sub(r"\.SI\([^)]*\)", ".SI(%s)" % source, target.group(0))
open(bad, "w").write(text[:target.start()] + edited + text[target.end():])
print("%s now takes its SI from %s, the SI of %s" % (bypassed, source, skipped))
EOF

if python3 scripts/checks/scan_shift.py --level hru_lane --netlist "$work/bad.v" --chains "$chains" \
    --work "$work/run" > "$work/bad.log" 2>&1; then
  echo "the scan shift check passed a chain that skips a flop"
  exit 1
fi
# chain 0 must fail and the three untouched chains must pass in the same run
grep -E "^FAIL chain 0 " "$work/bad.log" || { echo "the check failed, but not on chain 0"; cat "$work/bad.log"; exit 1; }
if [ "$(grep -cE "^PASS chain [123] " "$work/bad.log")" -ne 3 ]; then
  echo "the check failed untouched chains too"
  cat "$work/bad.log"
  exit 1
fi
echo "the scan shift check rejected the chain that skips a flop and passed the others"
