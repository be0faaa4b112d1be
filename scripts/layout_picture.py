"""Placement picture of a database: cell density in 1 um bins, macros and the die outline.

Run as: openroad -python -exit scripts/layout_picture.py DATABASE.odb OUT.png
"""
import struct
import sys
import zlib

import numpy
import odb

BIN_UM = 1.0
SCALE = 2


def write_png(path, rgb):
    height, width, _ = rgb.shape
    raw = b"".join(b"\x00" + rgb[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


database, picture = sys.argv[-2], sys.argv[-1]
db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
columns = int(die.xMax() / dbu / BIN_UM) + 1
rows = int(die.yMax() / dbu / BIN_UM) + 1

# CELL DENSITY
area = numpy.zeros((rows, columns))
macros = []
for inst in block.getInsts():
    master = inst.getMaster()
    box = inst.getBBox()
    if master.isBlock():
        macros.append(box)
        continue
    x = min(int((box.xMin() + box.xMax()) / 2 / dbu / BIN_UM), columns - 1)
    y = min(int((box.yMin() + box.yMax()) / 2 / dbu / BIN_UM), rows - 1)
    area[y, x] += (box.getDX() / dbu) * (box.getDY() / dbu)
density = numpy.clip(area / (BIN_UM * BIN_UM), 0.0, 1.0)

# COLOURS
image = numpy.zeros((rows, columns, 3), dtype=numpy.uint8)
image[..., 0] = (40 + 200 * density).astype(numpy.uint8)
image[..., 1] = (40 + 160 * density).astype(numpy.uint8)
image[..., 2] = (60 + 40 * density).astype(numpy.uint8)
# Even-odd test of each bin centre against the rectilinear core outline.
outline = [(point.getX() / dbu, point.getY() / dbu) for point in block.getCoreAreaPolygon().getPoints()]
centre_x = (numpy.arange(columns) + 0.5) * BIN_UM
centre_y = (numpy.arange(rows) + 0.5) * BIN_UM
grid_x, grid_y = numpy.meshgrid(centre_x, centre_y)
inside = numpy.zeros((rows, columns), dtype=bool)
for (x0, y0), (x1, y1) in zip(outline, outline[1:] + outline[:1]):
    if x0 != x1:
        continue
    crosses = (grid_y >= min(y0, y1)) & (grid_y < max(y0, y1)) & (grid_x < x0)
    inside ^= crosses
image[~inside] = (10, 10, 10)
for box in macros:
    x0, x1 = int(box.xMin() / dbu / BIN_UM), int(box.xMax() / dbu / BIN_UM)
    y0, y1 = int(box.yMin() / dbu / BIN_UM), int(box.yMax() / dbu / BIN_UM)
    image[y0:y1, x0:x1] = (70, 110, 170)
    image[y0:y1, x0] = image[y0:y1, x1 - 1] = (200, 220, 255)
    image[y0, x0:x1] = image[y1 - 1, x0:x1] = (200, 220, 255)

image = numpy.flipud(image).repeat(SCALE, axis=0).repeat(SCALE, axis=1)
write_png(picture, numpy.ascontiguousarray(image))
print(f"layout picture: {picture}, {image.shape[1]} x {image.shape[0]} pixels")
