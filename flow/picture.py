# Layout picture of a placed or routed database
"""Usage: openroad -python -exit flow/picture.py DATABASE PNG [PIXELS_WIDE]"""

import struct
import sys
import zlib

import numpy
import odb


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                     + chunk(b"IEND", b""))


database_path, png_path = sys.argv[1], sys.argv[2]
pixels_wide = int(sys.argv[3]) if len(sys.argv) > 3 else 1000

# Read the database
database = odb.dbDatabase.create()
odb.read_db(database, database_path)
block = database.getChip().getBlock()
die = block.getDieArea()
scale = pixels_wide / die.dx()
width = pixels_wide
height = int(die.dy() * scale) + 1
print(f"picture: die {die.dx() / block.getDbUnitsPerMicron():.1f} x {die.dy() / block.getDbUnitsPerMicron():.1f} um, {width} x {height} px")

# Accumulate standard-cell area per pixel
density = numpy.zeros((height, width))
macros = []
for instance in block.getInsts():
    box = instance.getBBox()
    master = instance.getMaster()
    if master.isBlock():
        macros.append((box, instance.getName()))
        continue
    if master.getType() in ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP"):
        continue
    column = min(int(((box.xMin() + box.xMax()) / 2 - die.xMin()) * scale), width - 1)
    row = min(int((die.yMax() - (box.yMin() + box.yMax()) / 2) * scale), height - 1)
    density[row, column] += box.getDX() * box.getDY() * scale * scale

# Colour cells by local density, macros in grey with a dark outline
image = numpy.full((height, width, 3), 255, dtype=numpy.uint8)
level = numpy.clip(density / 0.6, 0.0, 1.0)
image[..., 0] = (255 - 200 * level).astype(numpy.uint8)
image[..., 1] = (255 - 140 * level).astype(numpy.uint8)
image[..., 2] = (255 - 40 * level).astype(numpy.uint8)
for box, name in macros:
    left = int((box.xMin() - die.xMin()) * scale)
    right = int((box.xMax() - die.xMin()) * scale)
    top = int((die.yMax() - box.yMax()) * scale)
    bottom = int((die.yMax() - box.yMin()) * scale)
    image[top:bottom, left:right] = (190, 190, 190)
    image[top:bottom, [left, right - 1]] = (60, 60, 60)
    image[[top, bottom - 1], left:right] = (60, 60, 60)

# Mark the pins
for terminal in block.getBTerms():
    if terminal.getSigType() in ("POWER", "GROUND"):
        continue
    for pin in terminal.getBPins():
        for shape in pin.getBoxes():
            column = min(max(int(((shape.xMin() + shape.xMax()) / 2 - die.xMin()) * scale), 0), width - 1)
            row = min(max(int((die.yMax() - (shape.yMin() + shape.yMax()) / 2) * scale), 0), height - 1)
            image[max(row - 2, 0):row + 3, max(column - 2, 0):column + 3] = (200, 30, 30)

write_png(png_path, image)
print(f"picture: {len(macros)} macros, written to {png_path}")
