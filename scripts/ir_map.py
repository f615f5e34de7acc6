import os
import struct
import sys
import zlib

import numpy

TILE_UM = 2.0
SCALE = 3                                    # pixels per tile

# DROP BY TILE
# Each tile shows the worst pin inside it: the supply's drop in the left panel and the ground's rise in the right one.
ir_dir, image = sys.argv[1], sys.argv[2]
supply = [line for line in open(os.path.join(ir_dir, "VDD.log")) if line.startswith("Supply voltage")]
if len(supply) != 1:
    sys.exit("ir_map: no supply voltage in the VDD report")
nominal = float(supply[0].split(":")[1].split()[0])
tiles = {}
for net in ("VDD", "VSS"):
    path = os.path.join(ir_dir, f"{net}.voltage.csv")
    rows = numpy.genfromtxt(path, delimiter=",", skip_header=1, usecols=(3, 4, 5))
    if rows.ndim != 2 or len(rows) < 1000 or numpy.isnan(rows).any():
        sys.exit(f"ir_map: {path} is not a full voltage table")
    drop = nominal - rows[:, 2] if net == "VDD" else rows[:, 2]
    tiles[net] = (rows[:, 0] // TILE_UM).astype(int), (rows[:, 1] // TILE_UM).astype(int), drop
height = max(lines.max() for _, lines, _ in tiles.values()) + 1
width = max(columns.max() for columns, _, _ in tiles.values()) + 1
grids = {}
for net, (columns, lines, drop) in tiles.items():
    grid = numpy.full((height, width), -1.0)
    numpy.maximum.at(grid, (lines, columns), drop)
    grids[net] = grid
worst = max(grid.max() for grid in grids.values())
print(f"ir_map: VDD {grids['VDD'].max() * 1000:.1f} mV ({100 * grids['VDD'].max() / nominal:.2f}%), "
      f"VSS {grids['VSS'].max() * 1000:.1f} mV ({100 * grids['VSS'].max() / nominal:.2f}%), scale 0 to {worst * 1000:.1f} mV")

# COLOURS
# Blue at no drop, through cyan, green and yellow, to red at the worst pin; tiles without a cell pin are grey.
stops = numpy.array([[0, 0, 160], [0, 160, 220], [0, 190, 60], [240, 220, 0], [220, 0, 0]], dtype=float)
def colour(values):
    level = numpy.clip(values / worst, 0, 1) * (len(stops) - 1)
    low = numpy.floor(level).astype(int).clip(0, len(stops) - 2)
    part = (level - low)[..., None]
    return stops[low] * (1 - part) + stops[low + 1] * part

panels = []
for net in ("VDD", "VSS"):
    rgb = colour(grids[net])
    rgb[grids[net] < 0] = [90, 90, 90]
    panels.append(rgb[::-1])
    panels.append(numpy.full((height, 3, 3), 255.0))

# Scale bar on the right, from no drop at the bottom to the worst pin at the top.
panels.append(numpy.repeat(colour(numpy.linspace(worst, 0, height)[:, None]), 6, axis=1))
picture = numpy.concatenate(panels, axis=1)
picture = numpy.repeat(numpy.repeat(picture, SCALE, axis=0), SCALE, axis=1).astype(numpy.uint8)

# PNG
raw = b"".join(b"\x00" + row.tobytes() for row in picture)
def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
with open(image, "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n")
    out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", picture.shape[1], picture.shape[0], 8, 2, 0, 0, 0)))
    out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    out.write(chunk(b"IEND", b""))
