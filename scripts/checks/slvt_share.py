# openroad -python -exit scripts/checks/slvt_share.py --design build/hru/3_place.odb --max-pct 28 --lane build/hru_lane/4_cts.odb

import argparse
import os
import re
import sys
import traceback

import odb

VT_SUFFIX = re.compile(r"_ASAP7_75t_(L|R|SL)$")

# Counted are the standard cells that carry logic. Macros (SRAMs, lanes) are
# left out, and so are tap, fill and decap cells (LEF classes CORE WELLTAP and
# CORE SPACER), which are physical only and whose Vt flavour is arbitrary, so
# that counting them would dilute the share.
PHYSICAL_ONLY = ("CORE_WELLTAP", "CORE_SPACER")


def read_block(path):
    if not os.path.isfile(path):
        raise RuntimeError("no database at %s" % path)
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise RuntimeError("no design in %s" % path)
    return chip.getBlock()


def count_cells(block):
    counts = {"L": 0, "R": 0, "SL": 0, "other": 0}
    blocks = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            blocks[master.getName()] = blocks.get(master.getName(), 0) + 1
            continue
        if master.getType() in PHYSICAL_ONLY:
            continue
        match = VT_SUFFIX.search(master.getName())
        counts[match.group(1) if match else "other"] += 1
    return counts, blocks


def share(counts):
    total = sum(counts.values())
    if total == 0:
        raise RuntimeError("no standard cells counted")
    return 100.0 * counts["SL"] / total, total


class Report:
    def __init__(self, limit):
        self.limit = limit
        self.failures = 0

    def level(self, name, counts):
        percent, total = share(counts)
        passed = percent <= self.limit
        print("%s slvt/%s: %.2f%% SLVT (%d of %d cells; LVT %d, RVT %d, other %d), limit %.1f%%"
              % ("PASS" if passed else "FAIL", name, percent, counts["SL"], total,
                 counts["L"], counts["R"], counts["other"], self.limit))
        if not passed:
            self.failures += 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="database of the level (.odb)")
    parser.add_argument("--max-pct", required=True, type=float, help="largest SLVT share allowed, in percent")
    parser.add_argument("--lane", help="lane database, to add the lanes' cells for the whole unit")
    args = parser.parse_args()
    report = Report(args.max_pct)
    try:
        block = read_block(args.design)
        counts, blocks = count_cells(block)
        report.level(block.getName(), counts)
        if args.lane:
            lane = read_block(args.lane)
            lane_counts, _ = count_cells(lane)
            instances = blocks.get(lane.getName(), 0)
            if instances == 0:
                raise RuntimeError("%s places no %s" % (block.getName(), lane.getName()))
            report.level(lane.getName(), lane_counts)
            unit = {vt: counts[vt] + instances * lane_counts[vt] for vt in counts}
            report.level("%s+%dx%s" % (block.getName(), instances, lane.getName()), unit)
    except Exception:
        traceback.print_exc()
        print("SLVT CHECK FAIL: the check could not run")
        sys.exit(2)
    print("%s: %d levels over the limit" % ("SLVT CHECK FAIL" if report.failures else "SLVT CHECK PASS",
                                            report.failures))
    sys.exit(1 if report.failures else 0)


main()
