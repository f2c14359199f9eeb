# openroad -python -exit tests/checks/swap_to_slvt.py GOOD.odb BAD.odb PERCENT
# writes a copy of a database in which logic cells are swapped to their SLVT
# twins until just over the given share of them is SLVT, and prints the count

import re
import sys

import odb

good, bad, percent = sys.argv[1], sys.argv[2], float(sys.argv[3])
database = odb.dbDatabase.create()
odb.read_db(database, good)
block = database.getChip().getBlock()

logic = [inst for inst in block.getInsts()
         if not inst.getMaster().isBlock() and inst.getMaster().getType() not in ("CORE_WELLTAP", "CORE_SPACER")]
wanted = int(len(logic) * percent / 100.0) + 1

slvt = sum(1 for inst in logic if inst.getMaster().getName().endswith("_ASAP7_75t_SL"))
for inst in logic:
    if slvt >= wanted:
        break
    name = inst.getMaster().getName()
    if name.endswith("_ASAP7_75t_SL"):
        continue
    twin = database.findMaster(re.sub(r"_ASAP7_75t_(L|R)$", "_ASAP7_75t_SL", name))
    if twin is None or twin.getName() == name:
        continue
    if not inst.swapMaster(twin):
        sys.exit("could not swap %s to %s" % (inst.getName(), twin.getName()))
    slvt += 1

if slvt != wanted:
    sys.exit("%d SLVT cells, wanted %d" % (slvt, wanted))
odb.write_db(database, bad)
print("slvt %d of %d cells" % (slvt, len(logic)))
