# openroad -python -exit scripts/flow/save_image.py DATABASE PICTURE
import struct
import sys
import zlib

import numpy
import odb

PIXELS_PER_UM = 5
COLOURS = {
    "background": (255, 255, 255),
    "core": (236, 236, 236),
    "sram": (232, 152, 56),
    "block": (150, 185, 230),
    "tap": (150, 150, 150),
    "logic": (40, 80, 170),
    "pin": (200, 30, 30),
}


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                   + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
units = block.getDbUnitsPerMicron()
die = block.getDieArea()
width = int(die.dx() / units * PIXELS_PER_UM) + 1
height = int(die.dy() / units * PIXELS_PER_UM) + 1
pixels = numpy.zeros((height, width, 3), dtype=numpy.uint8)
pixels[:, :] = COLOURS["background"]


def fill(box, colour, outline=False):
    x0 = int((box.xMin() - die.xMin()) / units * PIXELS_PER_UM)
    x1 = max(x0 + 1, int((box.xMax() - die.xMin()) / units * PIXELS_PER_UM))
    y0 = height - max(1, int((box.yMax() - die.yMin()) / units * PIXELS_PER_UM))
    y1 = height - int((box.yMin() - die.yMin()) / units * PIXELS_PER_UM)
    y0 = max(0, y0)
    if outline:
        pixels[y0:y1, x0] = pixels[y0:y1, x1 - 1] = colour
        pixels[y0, x0:x1] = pixels[y1 - 1, x0:x1] = colour
    else:
        pixels[y0:y1, x0:x1] = colour


fill(block.getCoreArea(), COLOURS["core"])
instances = sorted(block.getInsts(), key=lambda inst: inst.getMaster().isBlock())
for inst in instances:
    if not inst.isPlaced():
        continue
    master = inst.getMaster()
    if master.getName().startswith("fakeram"):
        kind = "sram"
    elif master.isBlock():
        kind = "block"
    elif master.getType() == "CORE_WELLTAP":
        kind = "tap"
    else:
        kind = "logic"
    fill(inst.getBBox(), COLOURS[kind])
    if master.isBlock():
        fill(inst.getBBox(), (0, 0, 0), outline=True)
for term in block.getBTerms():
    if term.getSigType() in ("POWER", "GROUND"):
        continue
    for pin in term.getBPins():
        for shape in pin.getBoxes():
            box = odb.Rect(shape.xMin() - units // 2, shape.yMin() - units // 2,
                           shape.xMax() + units // 2, shape.yMax() + units // 2)
            fill(box, COLOURS["pin"])
fill(die, (0, 0, 0), outline=True)
write_png(sys.argv[2], pixels)
print("wrote %s (%d x %d pixels)" % (sys.argv[2], width, height))
