import os
import struct
import sys
import zlib

import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(os.environ["INPUT_DB"])
block = design.getBlock()
die = block.getDieArea()
width = int(os.environ.get("IMAGE_WIDTH", "1200"))
scale = width / die.dx()
height = int(die.dy() * scale) + 1
pixels = [[(255, 255, 255)] * width for _ in range(height)]


def box(rect, colour, fill=True):
    x0 = max(0, int((rect.xMin() - die.xMin()) * scale))
    x1 = min(width - 1, int((rect.xMax() - die.xMin()) * scale))
    y0 = max(0, int((rect.yMin() - die.yMin()) * scale))
    y1 = min(height - 1, int((rect.yMax() - die.yMin()) * scale))
    for y in range(y0, y1 + 1):
        row = pixels[height - 1 - y]
        for x in range(x0, x1 + 1):
            if fill or y in (y0, y1) or x in (x0, x1):
                row[x] = colour


# cell density, grey by the cell area in each bin of a few pixels
step = 4
columns, rows = width // step + 1, height // step + 1
area = [[0.0] * columns for _ in range(rows)]
for inst in block.getInsts():
    master = inst.getMaster()
    # fill, decap and taps would make every filled row look full
    if master.isBlock() or not inst.isPlaced() or master.getName().startswith(("FILLER", "DECAP", "TAPCELL")):
        continue
    rect = inst.getBBox()
    column = int(((rect.xMin() + rect.xMax()) / 2 - die.xMin()) * scale) // step
    row = int(((rect.yMin() + rect.yMax()) / 2 - die.yMin()) * scale) // step
    area[min(row, rows - 1)][min(column, columns - 1)] += master.getWidth() * master.getHeight()
bin_area = (step / scale) ** 2
for y in range(height):
    for x in range(width):
        used = area[y // step][x // step]
        if used:
            shade = int(235 - 220 * min(1.0, used / bin_area))
            pixels[height - 1 - y][x] = (shade, shade, shade)

box(block.getCoreArea(), (0, 150, 0), fill=False)
for blockage in block.getBlockages():
    box(blockage.getBBox(), (220, 60, 60))
colours = {"fakeram7_256x256": (20, 30, 120), "fakeram7_64x256": (150, 40, 160), "fakeram7_64x28": (230, 150, 30)}
for inst in block.getInsts():
    master = inst.getMaster().getName()
    if master in colours:
        box(inst.getBBox(), colours[master])
        box(inst.getBBox(), (0, 0, 0), fill=False)
# signal wiring of a routed design, lower layers first
layer_colours = {"M2": (110, 110, 110), "M3": (150, 150, 150), "M4": (200, 60, 60),
                 "M5": (60, 170, 60), "M6": (120, 200, 230), "M7": (230, 200, 40)}
segments = {name: [] for name in layer_colours}
for net in block.getNets():
    if net.isSpecial() or net.getWire() is None:
        continue
    decoder = odb.dbWireDecoder()
    decoder.begin(net.getWire())
    last = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT):
            last = None
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint()
            layer = decoder.getLayer().getName()
            if last is not None and layer in segments:
                segments[layer].append((last[0], last[1], point[0], point[1]))
            last = point[:2]
        elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            last = None if last is None else last
for name, lines in segments.items():
    for x0, y0, x1, y1 in lines:
        box(odb.Rect(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)), layer_colours[name])
# Wires over a macro would hide it, so its outline is drawn again on top, two
# pixels wide in its own colour.
for inst in block.getInsts():
    master = inst.getMaster().getName()
    if master in colours:
        rect = inst.getBBox()
        grow = int(1 / scale)
        box(rect, colours[master], fill=False)
        box(odb.Rect(rect.xMin() + grow, rect.yMin() + grow, rect.xMax() - grow, rect.yMax() - grow),
            colours[master], fill=False)
routed = sum(len(lines) for lines in segments.values())
print(f"image: {routed} routed segments drawn" if routed else "image: no routed wires")

for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for bpin in bterm.getBPins():
        box(bpin.getBBox(), (200, 0, 0))

raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)
chunks = [(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)),
          (b"IDAT", zlib.compress(raw, 9)), (b"IEND", b"")]
with open(sys.argv[1] if len(sys.argv) > 1 else os.environ["IMAGE_FILE"], "wb") as image:
    image.write(b"\x89PNG\r\n\x1a\n")
    for kind, data in chunks:
        image.write(struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data)))
