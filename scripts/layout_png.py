import os
import struct
import sys
import zlib

import odb
from openroad import Design, Tech

# usage: openroad -python -exit scripts/layout_png.py DATABASE PICTURE [WIDTH]

database = sys.argv[1]
picture = sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 800

tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()
if block is None:
    sys.exit("layout_png: no block in " + database)

die = block.getDieArea()
scale = width / die.dx()
height = int(die.dy() * scale) + 1
pixels = bytearray([255, 255, 255] * width * height)

# unit colours, by instance name prefix
units = [
    ("g_sector[0].u_correlator", (230, 25, 75)),
    ("g_sector[1].u_correlator", (245, 130, 48)),
    ("g_sector[2].u_correlator", (255, 200, 25)),
    ("g_sector[3].u_correlator", (170, 110, 40)),
    ("g_sector", (128, 0, 0)),
    ("u_slot_table", (60, 180, 75)),
    ("u_bit_assigner", (0, 130, 200)),
    ("u_allocator", (145, 30, 180)),
    ("u_corrector", (240, 50, 230)),
    ("u_store", (70, 240, 240)),
    ("u_out_fifo", (0, 128, 128)),
    ("u_regs", (128, 128, 0)),
    ("u_stats", (210, 245, 60)),
    ("u_sample_cdc", (0, 0, 128)),
]
other = (150, 150, 150)
macro_colour = (90, 90, 90)


def fill(box, colour):
    x0 = max(0, int((box.xMin() - die.xMin()) * scale))
    x1 = min(width - 1, int((box.xMax() - die.xMin()) * scale))
    y0 = max(0, int((die.yMax() - box.yMax()) * scale))
    y1 = min(height - 1, int((die.yMax() - box.yMin()) * scale))
    for y in range(y0, y1 + 1):
        row = y * width
        for x in range(x0, x1 + 1):
            index = 3 * (row + x)
            pixels[index:index + 3] = bytes(colour)


# core outline, so the notch shows
for row in block.getRows():
    fill(row.getBBox(), (235, 235, 235))

for instance in block.getInsts():
    master = instance.getMaster()
    if master.isFiller():
        continue
    box = instance.getBBox()
    if master.isBlock():
        fill(box, macro_colour)
        continue
    name = instance.getName().replace("\\", "")
    colour = other
    for prefix, unit_colour in units:
        if name.startswith(prefix):
            colour = unit_colour
            break
    fill(box, colour)


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


raw = b"".join(b"\x00" + bytes(pixels[3 * width * y:3 * width * (y + 1)]) for y in range(height))
with open(picture, "wb") as output:
    output.write(b"\x89PNG\r\n\x1a\n")
    output.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    output.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    output.write(chunk(b"IEND", b""))
print("layout_png: wrote", picture, width, "x", height)
