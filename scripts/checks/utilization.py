# openroad -python -exit scripts/checks/utilization.py --design build/hru_lane/4_cts.odb --target 54

import argparse
import os
import sys
import traceback

import odb

# The target is a design point, not a limit. The outline is rounded to whole
# rows and sites, and sizing, the clock tree and hold repair still move the
# cell area after it is fixed, so a figure within a band around the target is
# accepted. Only the final database is expected to meet it.
DEFAULT_TOLERANCE = 3.0


def read_block(path):
    if not os.path.isfile(path):
        raise RuntimeError("no database at %s" % path)
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise RuntimeError("no design in %s" % path)
    return chip.getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


# taps count as cells, fill and decap (CORE SPACER) do not, and macros
# (SRAMs and lanes) leave the free area
def measure(block):
    core = block.getCoreArea()
    core_area = microns(block, core.dx()) * microns(block, core.dy())
    macro_area = cell_area = 0.0
    macros = cells = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = microns(block, master.getWidth()) * microns(block, master.getHeight())
        if master.isBlock():
            macro_area += area
            macros += 1
        elif master.getType() != "CORE_SPACER":
            cell_area += area
            cells += 1
    if cells == 0:
        raise RuntimeError("no standard cells in %s" % block.getName())
    free_area = core_area - macro_area
    if free_area <= 0:
        raise RuntimeError("the macros cover the core (%.1f of %.1f um2)" % (macro_area, core_area))
    return {
        "core_area": core_area,
        "macro_area": macro_area,
        "macros": macros,
        "cell_area": cell_area,
        "cells": cells,
        "free_area": free_area,
        "percent": 100.0 * cell_area / free_area,
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="database of the level (.odb)")
    parser.add_argument("--target", required=True, type=float, help="target utilization in percent")
    parser.add_argument("--tolerance", type=float, default=DEFAULT_TOLERANCE,
                        help="allowed distance from the target in points (default %(default)s)")
    args = parser.parse_args()
    try:
        block = read_block(args.design)
        figures = measure(block)
    except Exception:
        traceback.print_exc()
        print("UTILIZATION CHECK FAIL: the check could not run")
        sys.exit(2)
    low, high = args.target - args.tolerance, args.target + args.tolerance
    passed = low <= figures["percent"] <= high
    print("core_area_um2 %.1f" % figures["core_area"])
    print("macro_area_um2 %.1f (%d macros)" % (figures["macro_area"], figures["macros"]))
    print("free_core_area_um2 %.1f" % figures["free_area"])
    print("cell_area_um2 %.1f (%d cells)" % (figures["cell_area"], figures["cells"]))
    print("%s utilization/%s: %.2f%%, target %.1f%%, allowed %.1f%% to %.1f%%"
          % ("PASS" if passed else "FAIL", block.getName(), figures["percent"], args.target, low, high))
    print("UTILIZATION CHECK %s" % ("PASS" if passed else "FAIL"))
    sys.exit(0 if passed else 1)


main()
