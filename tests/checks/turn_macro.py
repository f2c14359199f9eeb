# openroad -python -exit tests/checks/turn_macro.py GOOD.odb BAD.odb
# writes a copy of a placed lane with bank 0 of set A turned to R0, so that
# its pins face the west edge instead of the strip

import sys

import odb

good, bad = sys.argv[1], sys.argv[2]
database = odb.dbDatabase.create()
odb.read_db(database, good)
block = database.getChip().getBlock()

turned = 0
for inst in block.getInsts():
    if inst.getMaster().isBlock() and "g_set[0].g_bank[0]" in inst.getName().replace("\\", ""):
        inst.setPlacementStatus("PLACED")
        inst.setOrient("R0")
        turned += 1
if turned != 1:
    sys.exit(f"expected one SRAM to turn, found {turned}")
odb.write_db(database, bad)
