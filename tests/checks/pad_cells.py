# openroad -python -exit tests/checks/pad_cells.py GOOD.odb BAD.odb POINTS
# writes a copy of a database with unplaced tap cells added to raise the
# utilization by about POINTS, and decap cells of the same area, which must
# not count; prints the utilization that the copy should measure

import sys

import odb

good, bad, points = sys.argv[1], sys.argv[2], float(sys.argv[3])
database = odb.dbDatabase.create()
odb.read_db(database, good)
block = database.getChip().getBlock()


def area(master):
    scale = block.getDbUnitsPerMicron()
    return master.getWidth() / scale * master.getHeight() / scale


core = block.getCoreArea()
scale = block.getDbUnitsPerMicron()
free_area = core.dx() / scale * core.dy() / scale
cell_area = 0.0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        free_area -= area(master)
    elif master.getType() != "CORE_SPACER":
        cell_area += area(master)

tap = database.findMaster("TAPCELL_ASAP7_75t_R")
decap = database.findMaster("DECAPx10_ASAP7_75t_R")
if tap is None or decap is None or tap.getType() != "CORE_WELLTAP" or decap.getType() != "CORE_SPACER":
    sys.exit("the kit's tap or decap cell is missing from the database")

taps = int(points / 100.0 * free_area / area(tap)) + 1
decaps = int(taps * area(tap) / area(decap)) + 1
for index in range(taps):
    odb.dbInst_create(block, tap, "pad_tap_%d" % index)
for index in range(decaps):
    odb.dbInst_create(block, decap, "pad_decap_%d" % index)

odb.write_db(database, bad)
print("added %d taps and %d decaps" % (taps, decaps))
print("expected %.2f%%" % (100.0 * (cell_area + taps * area(tap)) / free_area))
