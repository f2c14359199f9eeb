# openroad -python -exit tests/checks/edit_top_floorplan.py GOOD.odb BAD.odb turn|swap|lower|raise
# writes a copy of the placed top with one fault: turn gives mask slot 1's
# SRAM R0, so that its pins face the west edge instead of the strip, swap
# exchanges the pins of in_data[0] and in_data[1] on the north edge, lower
# moves scan_out[20] down the west edge to y = 100 um, beside the SRAMs, and
# raise routes 10 um of the net from in_data[0] on M8

import sys

import odb

good, bad, fault = sys.argv[1], sys.argv[2], sys.argv[3]
database = odb.dbDatabase.create()
odb.read_db(database, good)
block = database.getChip().getBlock()
micron = block.getDbUnitsPerMicron()


def pin_shape(name):
    term = block.findBTerm(name)
    if term is None:
        sys.exit(f"no port {name}")
    pins = list(term.getBPins())
    boxes = [box for pin in pins for box in pin.getBoxes()]
    if len(pins) != 1 or len(boxes) != 1:
        sys.exit(f"{name} has {len(pins)} pins and {len(boxes)} shapes, expected one of each")
    box = boxes[0]
    return term, (box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax(), pins[0].getPlacementStatus())


def place_pin(term, shape):
    layer, x0, y0, x1, y1, status = shape
    odb.dbBPin.destroy(list(term.getBPins())[0])
    pin = odb.dbBPin.create(term)
    odb.dbBox.create(pin, layer, x0, y0, x1, y1)
    pin.setPlacementStatus(status)
    print(f"moved {term.getName()} to ({(x0 + x1) / 2 / micron:.3f}, {(y0 + y1) / 2 / micron:.3f}) um")


if fault == "turn":
    turned = [inst for inst in block.getInsts()
              if inst.getMaster().isBlock() and "gen_slot[1].u_sram" in inst.getName().replace("\\", "")]
    if len(turned) != 1:
        sys.exit(f"expected one SRAM to turn, found {len(turned)}")
    # A FIRM instance keeps its orientation, so the status is lifted and
    # restored. Turning moves the origin, so the corner is put back.
    inst = turned[0]
    status = inst.getPlacementStatus()
    x, y = inst.getLocation()
    inst.setPlacementStatus("PLACED")
    inst.setOrient("R0")
    inst.setLocation(x, y)
    inst.setPlacementStatus(status)
    print(f"turned {inst.getName()} to {inst.getOrient()}")

elif fault == "swap":
    first, first_shape = pin_shape("in_data[0]")
    second, second_shape = pin_shape("in_data[1]")
    place_pin(first, second_shape)
    place_pin(second, first_shape)

elif fault == "lower":
    term, shape = pin_shape("scan_out[20]")
    layer, x0, y0, x1, y1, status = shape
    shift = 100 * micron - (y0 + y1) // 2
    place_pin(term, (layer, x0, y0 + shift, x1, y1 + shift, status))

elif fault == "raise":
    term = block.findBTerm("in_data[0]")
    layer = database.getTech().findLayer("M8")
    if term is None or term.getNet() is None or layer is None:
        sys.exit("no net on in_data[0] or no layer M8")
    net = term.getNet()
    if net.getWire() is not None:
        odb.dbWire.destroy(net.getWire())
    x, y = term.getBBox().xCenter(), term.getBBox().yCenter() - 20 * micron
    encoder = odb.dbWireEncoder()
    encoder.begin(odb.dbWire.create(net))
    encoder.newPath(layer, "ROUTED")
    encoder.addPoint(x, y)
    encoder.addPoint(x + 10 * micron, y)
    encoder.end()
    print(f"routed {net.getName()} on M8")

else:
    sys.exit(f"unknown fault {fault}, expected turn, swap, lower or raise")

odb.write_db(database, bad)
