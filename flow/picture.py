# =============================================================================
# picture.py : placed level as a small PNG picture
# =============================================================================

# Usage: openroad -python flow/picture.py PLACED.odb PICTURE.png
# Registers are coloured by the first part of their name, so the picture
# shows where each unit landed. Other cells are grey, macros dark.

import struct
import sys
import zlib

import odb

database_file, picture_file = sys.argv[1:3]
database = odb.dbDatabase.create()
odb.read_db(database, database_file)
block = database.getChip().getBlock()
die = block.getDieArea()

# Scale
longest_side = 800
scale = longest_side / max(die.dx(), die.dy())
width = max(1, round(die.dx() * scale))
height = max(1, round(die.dy() * scale))
white = (255, 255, 255)
pixels = [bytearray(bytes(white) * width) for _ in range(height)]


def fill(box, colour):
    x0 = int((box.xMin() - die.xMin()) * scale)
    x1 = max(x0 + 1, int((box.xMax() - die.xMin()) * scale))
    y0 = int((box.yMin() - die.yMin()) * scale)
    y1 = max(y0 + 1, int((box.yMax() - die.yMin()) * scale))
    row_bytes = bytes(colour) * (min(x1, width) - x0)
    for y in range(max(0, y0), min(y1, height)):
        row = pixels[height - 1 - y]
        row[3 * x0:3 * x0 + len(row_bytes)] = row_bytes


# Groups
palette = [(230, 25, 75), (60, 180, 75), (67, 99, 216), (245, 130, 49), (145, 30, 180),
           (66, 212, 244), (240, 50, 230), (191, 239, 69), (70, 153, 144), (154, 99, 36),
           (128, 0, 0), (0, 0, 117)]
cells = []
registers = {}
macros = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        macros.append(inst)
    elif master.getName().startswith("SDF") and "." in inst.getName():
        registers.setdefault(inst.getName().split(".")[0], []).append(inst)
    else:
        cells.append(inst)

# Drawing, largest register groups first
for inst in cells:
    fill(inst.getBBox(), (200, 200, 200))
for inst in macros:
    fill(inst.getBBox(), (70, 70, 70))
legend = []
for number, name in enumerate(sorted(registers, key=lambda key: -len(registers[key]))):
    colour = palette[number % len(palette)]
    legend.append("%s %s %d" % (name, "#%02x%02x%02x" % colour, len(registers[name])))
    for inst in registers[name]:
        fill(inst.getBBox(), colour)

# PNG, 8-bit RGB
def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


raw = b"".join(b"\x00" + bytes(row) for row in pixels)
with open(picture_file, "wb") as output:
    output.write(b"\x89PNG\r\n\x1a\n")
    output.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    output.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    output.write(chunk(b"IEND", b""))
print("picture: %s, %d x %d pixels" % (picture_file, width, height))
print("picture: registers " + ", ".join(legend))
