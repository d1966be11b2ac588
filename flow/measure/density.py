"""Standard-cell density in 40 x 20 um windows over the core rows.

For one stage's database: the largest share of row area that standard cells
(fillers aside) cover in any 40 x 20 um window whose rows make up at least
90% of its area, where it lies and what sits there, counts of windows over
80% and 90%, and a density map (PNG, 10 um windows, white for no rows).
The flight revision's hold and setup buffers need free sites within 20 um
of the cells they serve, which is what the 40 x 20 um window stands for.
Usage: density.py DATABASE REPORT MAP.png
"""

import collections
import struct
import sys
import zlib

import numpy as np
from openroad import Design, Tech

if len(sys.argv) != 4:
    sys.exit("usage: density.py DATABASE REPORT MAP.png")
tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
GRID = 2.0            # um
WIDTH, HEIGHT = 40.0, 20.0
core = block.getCoreArea()
x0, y0 = core.xMin() / dbu, core.yMin() / dbu
nx, ny = int(np.ceil(core.dx() / dbu / GRID)), int(np.ceil(core.dy() / dbu / GRID))
sites = np.zeros((nx, ny))
cells = np.zeros((nx, ny))


def add(grid, box):
    """Adds a box's area to the grid squares it covers."""
    gx1, gx2 = (box.xMin() / dbu - x0) / GRID, (box.xMax() / dbu - x0) / GRID
    gy1, gy2 = (box.yMin() / dbu - y0) / GRID, (box.yMax() / dbu - y0) / GRID
    for i in range(max(0, int(gx1)), min(nx, int(np.ceil(gx2)))):
        ox = min(gx2, i + 1) - max(gx1, i)
        for j in range(max(0, int(gy1)), min(ny, int(np.ceil(gy2)))):
            oy = min(gy2, j + 1) - max(gy1, j)
            if ox > 0 and oy > 0:
                grid[i, j] += ox * oy * GRID * GRID


for row in block.getRows():
    add(sites, row.getBBox())
if sites.sum() == 0:
    sys.exit("density: no rows")
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or master.getName().startswith("sg13g2_fill"):
        continue
    add(cells, inst.getBBox())


def window_sums(grid, wx, wy):
    total = np.zeros((grid.shape[0] + 1, grid.shape[1] + 1))
    total[1:, 1:] = grid.cumsum(0).cumsum(1)
    return total[wx:, wy:] - total[:-wx, wy:] - total[wx:, :-wy] + total[:-wx, :-wy]


wx, wy = int(WIDTH / GRID), int(HEIGHT / GRID)
site_sum, cell_sum = window_sums(sites, wx, wy), window_sums(cells, wx, wy)
valid = site_sum >= 0.9 * WIDTH * HEIGHT
density = np.where(valid, cell_sum / np.maximum(site_sum, 1e-9), 0.0)
i, j = np.unravel_index(np.argmax(density), density.shape)
wx0, wy0 = x0 + i * GRID, y0 + j * GRID
inside = collections.Counter()
for inst in block.getInsts():
    box = inst.getBBox()
    cx, cy = (box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu
    name = inst.getMaster().getName()
    if wx0 <= cx <= wx0 + WIDTH and wy0 <= cy <= wy0 + HEIGHT and not name.startswith("sg13g2_fill") \
            and not inst.getMaster().isBlock():
        inside[name] += 1
lines = [
    f"Standard-cell density in {WIDTH:.0f} x {HEIGHT:.0f} um windows over the core rows ({sys.argv[1]})",
    f"row area {sites.sum():.0f} um2, standard cells {cells.sum():.0f} um2, average {cells.sum() / sites.sum():.3f}",
    f"largest window density {density[i, j]:.3f} at ({wx0:.1f}, {wy0:.1f}) to ({wx0 + WIDTH:.1f}, {wy0 + HEIGHT:.1f}) um",
    f"windows over 0.90: {int((density > 0.9).sum())}, over 0.80: {int((density > 0.8).sum())} "
    f"of {int(valid.sum())} (2 um steps)",
    "cells in the densest window: " + ", ".join(f"{k} {v}" for k, v in inside.most_common(10)),
]
text = "\n".join(lines)
print(text)
with open(sys.argv[2], "w") as report:
    report.write(text + "\n")

# DENSITY MAP
# 10 um squares, blue (empty) through yellow to red (full); white where a
# square has no rows. North is up.
step = 5
mx, my = nx // step, ny // step
site_map = sites[:mx * step, :my * step].reshape(mx, step, my, step).sum((1, 3))
cell_map = cells[:mx * step, :my * step].reshape(mx, step, my, step).sum((1, 3))
share = np.clip(cell_map / np.maximum(site_map, 1e-9), 0, 1)
rgb = np.zeros((my, mx, 3), dtype=np.uint8)
t = share.T[::-1]
rgb[..., 0] = np.clip(510 * t, 0, 255)
rgb[..., 1] = np.clip(510 * np.minimum(t, 1 - t), 0, 255)
rgb[..., 2] = np.clip(255 - 510 * t, 0, 255)
empty = (site_map.T[::-1] < 0.5 * (GRID * step) ** 2)
rgb[empty] = 255
scale = 2
image = np.repeat(np.repeat(rgb, scale, 0), scale, 1)
raw = b"".join(b"\x00" + image[r].tobytes() for r in range(image.shape[0]))
def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", image.shape[1], image.shape[0], 8, 2, 0, 0, 0)) \
    + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
with open(sys.argv[3], "wb") as out:
    out.write(png)
