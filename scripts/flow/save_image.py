# openroad -python -exit scripts/flow/save_image.py DATABASE PICTURE [--size PIXELS] [--layers M7,M8,M9]
import argparse
import struct
import sys
import zlib

import numpy
import odb

COLOURS = {
    "background": (255, 255, 255),
    "die": (196, 196, 196),
    "core": (250, 250, 250),
    "row": (222, 236, 216),
    "cells": (24, 104, 52),
    "block": (160, 192, 236),
    "block edge": (40, 62, 112),
    "sram": (240, 164, 64),
    "sram edge": (128, 72, 8),
    "pin": (90, 90, 90),
    "text": (20, 20, 20),
}
LAYER_COLOURS = {
    "M4": (120, 120, 120),
    "M5": (40, 84, 214),
    "M6": (130, 84, 36),
    "M7": (222, 36, 36),
    "M8": (150, 46, 196),
    "M9": (28, 28, 28),
}

# 5 x 9 glyphs, one base-32 digit a row, most significant bit on the left
FONT = dict((code[0], code[1:]) for code in """
0ehjlphe00 14c4444e00 2eh1248v00 3v2421he00 426aiv2200 5vgu11he00
668guhhe00 7v12488800 8ehhehhe00 9ehhf12c00 Aehhvhhh00 Buhhuhhu00
Cehggghe00 Dsihhhis00 Evgguggv00 Fvgguggg00 Gehgnhhf00 Hhhhvhhh00
Ie44444e00 J72222ic00 Khikokih00 Lggggggv00 Mhrllhhh00 Nhhpljhh00
Oehhhhhe00 Puhhuggg00 Qehhhlid00 Ruhhukih00 Sfgge11u00 Tv44444400
Uhhhhhhe00 Vhhhhha400 Whhhllla00 Xhha4ahh00 Yhha444400 Zv1248gv00
a00e1fhf00 bgguhhhu00 c00eggge00 d11fhhhf00 e00ehvge00 f698s88800
g00fhhhf1e hggmphhh00 i40c444e00 j2062222ic kggikoki00 lc44444e00
m00qllll00 n00mphhh00 o00ehhhe00 p00uhhhugg q00fhhhf11 r00mpggg00
s00fge1u00 t88s889600 u00hhhjd00 v00hhha400 w00hhlla00 x00ha4ah00
y00hhhhf1e z00v248v00 _0000000v0 .00000cc00 ,000004480 -000e00000
(248884200 )842224800 [e88888e00 ]e22222e00 /11248gg00 :0cc0cc000
""".split())
GLYPH_WIDTH = 6
GLYPH_HEIGHT = 9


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


def text_width(text, scale):
    return (len(text) * GLYPH_WIDTH - 1) * scale


def draw_text(pixels, text, left, top, scale, colour):
    for index, character in enumerate(text):
        glyph = FONT.get(character)
        if glyph is None:
            continue
        for row, digit in enumerate(glyph):
            bits = int(digit, 32)
            for column in range(5):
                if bits & (16 >> column):
                    y = top + row * scale
                    x = left + (index * GLYPH_WIDTH + column) * scale
                    pixels[y:y + scale, x:x + scale] = colour


def box_sum(values, radius):
    padded = numpy.pad(values, ((radius + 1, radius), (radius + 1, radius)))
    total = padded.cumsum(axis=0).cumsum(axis=1)
    size = 2 * radius + 1
    return (total[size:, size:] - total[:-size, size:]
            - total[size:, :-size] + total[:-size, :-size])


parser = argparse.ArgumentParser()
parser.add_argument("database")
parser.add_argument("picture")
parser.add_argument("--size", type=int, default=900, help="pixels along the longer side of the die")
parser.add_argument("--layers", help="power strap layers to draw, default the top three carrying straps")
arguments = parser.parse_args(sys.argv[1:])

database = odb.dbDatabase.create()
odb.read_db(database, arguments.database)
block = database.getChip().getBlock()
units = block.getDbUnitsPerMicron()
die = block.getDieArea()
scale = arguments.size / max(die.dx(), die.dy())
width = max(1, round(die.dx() * scale))
height = max(1, round(die.dy() * scale))
pixels = numpy.zeros((height, width, 3), dtype=numpy.uint8)


def columns(low, high):
    left = min(width - 1, max(0, int((low - die.xMin()) * scale)))
    return left, max(left + 1, min(width, round((high - die.xMin()) * scale)))


def rows(low, high):
    top = min(height - 1, max(0, int((die.yMax() - high) * scale)))
    return top, max(top + 1, min(height, round((die.yMax() - low) * scale)))


def centre(shape):
    return (int(((shape.xMin() + shape.xMax()) / 2 - die.xMin()) * scale),
            int((die.yMax() - (shape.yMin() + shape.yMax()) / 2) * scale))


def clamp(middle, size, limit):
    return min(limit - size, max(0, middle - size // 2))


def fill(box, colour):
    left, right = columns(box.xMin(), box.xMax())
    top, bottom = rows(box.yMin(), box.yMax())
    pixels[top:bottom, left:right] = colour


def outline(box, colour):
    left, right = columns(box.xMin(), box.xMax())
    top, bottom = rows(box.yMin(), box.yMax())
    pixels[top:bottom, left] = pixels[top:bottom, right - 1] = colour
    pixels[top, left:right] = pixels[bottom - 1, left:right] = colour


# die and core
pixels[:, :] = COLOURS["die"]
fill(block.getCoreArea(), COLOURS["core"])

# cell density over the rows
row_mask = numpy.zeros((height, width), dtype=bool)
for row in block.getRows():
    box = row.getBBox()
    left, right = columns(box.xMin(), box.xMax())
    top, bottom = rows(box.yMin(), box.yMax())
    row_mask[top:bottom, left:right] = True

centres_x, centres_y, areas = [], [], []
macros = []
for inst in block.getInsts():
    if not inst.isPlaced():
        continue
    master = inst.getMaster()
    if master.isBlock():
        macros.append(inst)
        continue
    if master.getType() == "CORE_SPACER":
        continue
    box = inst.getBBox()
    centres_x.append((box.xMin() + box.xMax()) / 2)
    centres_y.append((box.yMin() + box.yMax()) / 2)
    areas.append(box.getDX() * box.getDY())

coverage = numpy.zeros((height, width))
if areas:
    x = numpy.clip(((numpy.array(centres_x) - die.xMin()) * scale).astype(int), 0, width - 1)
    y = numpy.clip(((die.yMax() - numpy.array(centres_y)) * scale).astype(int), 0, height - 1)
    numpy.add.at(coverage, (y, x), numpy.array(areas) * scale * scale)

# Average over about 2 um and divide by the row area in the same window, so
# the shade does not fade at the edges of the macros and the channels.
radius = max(1, round(units * scale))
row_area = box_sum(row_mask.astype(float), radius)
density = numpy.clip(box_sum(coverage, radius) / numpy.maximum(row_area, 1), 0, 1)
weight = density[..., None] ** 0.8
shade = (1 - weight) * numpy.array(COLOURS["row"]) + weight * numpy.array(COLOURS["cells"])
pixels[row_mask] = shade[row_mask].astype(numpy.uint8)

# macros
for inst in macros:
    kind = "sram" if inst.getMaster().getName().startswith("fakeram") else "block"
    fill(inst.getBBox(), COLOURS[kind])
    outline(inst.getBBox(), COLOURS[kind + " edge"])

# power straps
straps = {}
supplies = set()
for net in block.getNets():
    if net.getSigType() not in ("POWER", "GROUND"):
        continue
    for wire in net.getSWires():
        for shape in wire.getWires():
            if shape.isVia() or shape.getWireShapeType() != "STRIPE":
                continue
            straps.setdefault(shape.getTechLayer(), []).append(shape)
            supplies.add(net.getName())

by_level = sorted(straps, key=lambda layer: layer.getRoutingLevel())
if arguments.layers:
    chosen = arguments.layers.split(",")
    strap_layers = [layer for layer in by_level if layer.getName() in chosen]
else:
    strap_layers = by_level[-3:]

for layer in strap_layers:
    colour = LAYER_COLOURS.get(layer.getName(), (100, 100, 100))
    for shape in straps[layer]:
        thickness = 2 if min(shape.getDX(), shape.getDY()) * scale >= 3 else 1
        column, row = centre(shape)
        if shape.getDX() < shape.getDY():
            left = clamp(column, thickness, width)
            top, bottom = rows(shape.yMin(), shape.yMax())
            pixels[top:bottom, left:left + thickness] = colour
        else:
            top = clamp(row, thickness, height)
            left, right = columns(shape.xMin(), shape.xMax())
            pixels[top:top + thickness, left:right] = colour

# pins
pin_size = 4
pin_count = 0
for term in block.getBTerms():
    if term.getSigType() in ("POWER", "GROUND"):
        continue
    for pin in term.getBPins():
        for shape in pin.getBoxes():
            column, row = centre(shape)
            left, top = clamp(column, pin_size, width), clamp(row, pin_size, height)
            pixels[top:top + pin_size, left:left + pin_size] = COLOURS["pin"]
            pin_count += 1
outline(die, (0, 0, 0))

# block names
text_scale = 2 if width >= 600 else 1
for inst in macros:
    if inst.getMaster().getName().startswith("fakeram"):
        continue
    name = inst.getName()
    left, right = columns(inst.getBBox().xMin(), inst.getBBox().xMax())
    top, bottom = rows(inst.getBBox().yMin(), inst.getBBox().yMax())
    label_width = text_width(name, text_scale)
    if label_width + 8 > right - left:
        continue
    x = (left + right - label_width) // 2
    y = (top + bottom - GLYPH_HEIGHT * text_scale) // 2
    pad = 2 * text_scale
    pixels[y - pad:y + (GLYPH_HEIGHT - 1) * text_scale + pad, x - pad:x + label_width + pad] = COLOURS["core"]
    draw_text(pixels, name, x, y, text_scale, COLOURS["text"])

# legend
entries = []
for name in sorted(set(inst.getMaster().getName() for inst in macros)):
    kind = "sram" if name.startswith("fakeram") else "block"
    entries.append(("box", COLOURS[kind], COLOURS[kind + " edge"], name))
if row_mask.any():
    entries.append(("ramp", COLOURS["row"], COLOURS["cells"], "cell density"))
for layer in strap_layers:
    colour = LAYER_COLOURS.get(layer.getName(), (100, 100, 100))
    kind = "horizontal" if layer.getDirection() == "HORIZONTAL" else "vertical"
    entries.append((kind, colour, colour, layer.getName() + " " + "/".join(sorted(supplies))))
if pin_count:
    entries.append(("box", COLOURS["pin"], COLOURS["pin"], "pins"))

swatch = 8 * text_scale
line_height = GLYPH_HEIGHT * text_scale + 4 * text_scale
gap = 5 * text_scale
placed = []
x, y = gap, gap
for entry in entries:
    entry_width = swatch + gap + text_width(entry[3], text_scale)
    if x > gap and x + entry_width > width - gap:
        x, y = gap, y + line_height
    placed.append((x, y, entry))
    x += entry_width + 3 * gap
legend = numpy.zeros((y + line_height + gap, width, 3), dtype=numpy.uint8)
legend[:, :] = COLOURS["background"]
for x, y, (kind, colour, edge, text) in placed:
    top = y + text_scale
    if kind == "vertical":
        for middle in (x + swatch // 4, x + 3 * swatch // 4):
            legend[top:top + swatch, middle - text_scale // 2:middle + (text_scale + 1) // 2] = colour
    elif kind == "horizontal":
        for middle in (top + swatch // 4, top + 3 * swatch // 4):
            legend[middle - text_scale // 2:middle + (text_scale + 1) // 2, x:x + swatch] = colour
    elif kind == "ramp":
        for step in range(swatch):
            weight = step / max(1, swatch - 1)
            legend[top:top + swatch, x + step] = numpy.round((1 - weight) * numpy.array(colour)
                                                             + weight * numpy.array(edge))
    else:
        legend[top:top + swatch, x:x + swatch] = edge
        legend[top + 1:top + swatch - 1, x + 1:x + swatch - 1] = colour
    draw_text(legend, text, x + swatch + gap, y, text_scale, COLOURS["text"])

write_png(arguments.picture, numpy.concatenate((pixels, legend)))
print("wrote %s (%d x %d pixels, %d strap layers)"
      % (arguments.picture, width, height + legend.shape[0], len(strap_layers)))
