"""Global-route congestion: the router's demand against its capacity per gcell and layer.

For the global-route stage's database, in a session of its own: global
routing redone with the flow's layers, adjustments and iterations (the
GRT_* settings that flow/route/global.tcl uses), then, per gcell and routing
layer, the demand in tracks against the capacity left after the layer
adjustments and the blockages (macros, supply grid). Usage is demand over
that capacity, so 100% is the most the router may put there and anything
above is overflow. The report gives per layer and worst over layers the share
of gcells and of 3 x 3-gcell tiles over 80%, 90% and 100%, the ten worst
tiles, and the overflow; the map shows the core, each tile coloured by its
worst layer, the macros outlined, and one smaller map a layer.

The database's routing guides mark it as globally routed; the route itself
is redone, since the router's table exists only for a route of the session.
The measurement fails when the database has no routing guides or no gcell
grid; when the router's table or the stage's overflow report (SUMMARY,
written by the flow's global route) is missing or lacks a row; when the
per-gcell sums of capacity, demand or overflow differ from the router's own
table for any layer (overflow within 0.1% where the router overflows an edge
against the layer's direction); and when the router's total overflow in this
session differs from the stage's overflow report.
Usage: congestion.py DATABASE SUMMARY REPORT MAP.png [LABEL]
"""

import os
import re
import sys

import numpy as np
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import raster  # noqa: E402

if len(sys.argv) not in (5, 6):
    sys.exit("usage: congestion.py DATABASE SUMMARY REPORT MAP.png [LABEL]")
database, summary_path, report_path, map_path = sys.argv[1:5]
label = sys.argv[5] if len(sys.argv) == 6 else database
TILE = 3  # gcells a tile side


def fail(message):
    sys.exit(f"congestion: {message}")


def setting(name):
    if not os.environ.get(name):
        fail(f"setting {name} is not in the environment (run through make)")
    return os.environ[name]


signal_layers = setting("GRT_SIGNAL_LAYERS")
clock_layers = setting("GRT_CLOCK_LAYERS")
adjustments = setting("GRT_ADJUSTMENTS").split()
iterations = setting("GRT_CONGESTION_ITERATIONS")
if not os.path.exists(database):
    fail(f"no database {database}")

# STAGE'S OVERFLOW REPORT
# The flow's global route stops on any overflow, so a global-route database
# comes with a report of total overflow 0; read before the session so that a
# bad report fails at once.
if not os.path.exists(summary_path):
    fail(f"no overflow report {summary_path}")
with open(summary_path) as summary:
    summary_text = summary.read()
stated = re.search(r"^Global route overflow: (\d+)", summary_text, re.M)
total_row = re.search(r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$", summary_text, re.M)
if not stated or not total_row:
    fail(f"the overflow report {summary_path} lacks its "
         + ("'Global route overflow' line" if not stated else "table's Total row"))
if stated.group(1) != total_row.group(1):
    fail(f"the overflow report {summary_path} states {stated.group(1)} but its table totals {total_row.group(1)}")
stage_overflow = int(stated.group(1))

# SESSION
# The flow's views and constraints, so that the router finds the clock nets
# as the flow's global route does. The placement padding is left out: the
# measurement routes and does not place.
tech = Tech()
design = Design(tech)
design.evalTclString("source flow/common/views.tcl")
design.evalTclString(f"read_db {{{database}}}")
design.evalTclString("set ::clock_tree_built 1")
design.evalTclString(f"read_sdc {{{setting('SDC_FLOW')}}}")
block = design.getBlock()
dbtech = block.getTech()
dbu = block.getDbUnitsPerMicron()

routable = [net for net in block.getNets()
            if not net.isSpecial() and net.getTermCount() > 1 and not net.isConnectedByAbutment()]
unguided = sum(1 for net in routable if len(net.getGuides()) == 0)
if not routable or unguided:
    fail(f"no routing guides on {unguided} of {len(routable)} routable nets: "
         f"{database} is not a global-routed database")
grid = block.getGCellGrid()
if grid is None or not grid.getGridX() or not grid.getGridY():
    fail(f"no gcell grid in {database}")
grid_x, grid_y = list(grid.getGridX()), list(grid.getGridY())
nx, ny = len(grid_x), len(grid_y)

first, last = signal_layers.split("-")
levels = range(dbtech.findLayer(first).getRoutingLevel(), dbtech.findLayer(last).getRoutingLevel() + 1)
layers = [dbtech.findRoutingLayer(level) for level in levels]
names = [layer.getName() for layer in layers]
horizontal = {layer.getName(): layer.getDirection() == "HORIZONTAL" for layer in layers}
adjustment = dict(zip(adjustments[0::2], adjustments[1::2]))


def read_grid():
    """Per layer, the router's grid: tracks before reductions, and usage (demand plus reductions)."""
    grid = block.getGCellGrid()
    if grid is None or list(grid.getGridX()) != grid_x or list(grid.getGridY()) != grid_y:
        fail("the router's gcell grid changed shape during the session")
    tracks, usage = {}, {}
    for layer in layers:
        tracks[layer.getName()] = np.array(
            [[grid.getCapacity(layer, i, j) for j in range(ny)] for i in range(nx)], dtype=float)
        usage[layer.getName()] = np.array(
            [[grid.getUsage(layer, i, j) for j in range(ny)] for i in range(nx)], dtype=float)
    return tracks, usage


# STORED ROUTE
# The grid that the flow's last global routing of this database left in it
# (after timing repair and antenna repair), kept for comparison.
stored_tracks, stored_usage = read_grid()

# GLOBAL ROUTE
# The flow's settings; -verbose prints the router's per-layer table.
design.evalTclString(f"set_routing_layers -signal {signal_layers} -clock {clock_layers}")
for name, value in adjustment.items():
    design.evalTclString(f"set_global_routing_layer_adjustment {name} {value}")
log = design.evalTclString(
    f"tee -variable route {{global_route -congestion_iterations {iterations} -allow_congestion -verbose}}; "
    "set route")
tracks, usage = read_grid()

# REDUCTIONS
# The router keeps, per gcell and layer, usage = demand + blocked tracks. The
# router is set up again with no demand and an empty incremental route
# writes the grid once more: that usage is the blocked tracks alone.
router = design.getGlobalRouter()
router.initFastRoute(levels[0], levels[-1])
router.startIncremental()
router.endIncremental(False)
empty_tracks, blocked = read_grid()
for name in names:
    if not np.array_equal(empty_tracks[name], tracks[name]):
        fail(f"{name}: the router's tracks per gcell differ between the routed and the empty grid")
# The stored grid compares only if the flow routed with these settings: its
# tracks (the router's capacity plus its reductions) are then the same.
stored_comparable = all(np.array_equal(stored_tracks[name], tracks[name]) for name in names)

# Gcell i's horizontal capacity is the router's edge from gcell i to i + 1
# (vertical: j to j + 1); the last column (row) repeats its neighbour and the
# router does not count it, so it is left out of every sum and share.
capacity, demand, counted = {}, {}, {}
for name in names:
    capacity[name] = tracks[name] - blocked[name]
    demand[name] = usage[name] - blocked[name]
    mask = np.ones((nx, ny), dtype=bool)
    if horizontal[name]:
        mask[-1, :] = False
    else:
        mask[:, -1] = False
    counted[name] = mask
    if (capacity[name] < 0).any() or (demand[name] < 0).any():
        fail(f"{name}: blocked tracks exceed the tracks or the usage in some gcells")
    capacity[name][~mask] = 0
    demand[name][~mask] = 0

# ROUTER'S TABLE
# Resource, demand and total overflow a layer, and the largest overflow of
# an edge against the layer's direction (horizontal on a vertical layer).
table, wrong_way = {}, {}
table_lines = log.split("GRT-0096")[-1].splitlines() if "GRT-0096" in log else []
for line in table_lines:
    match = re.match(r"^(\S+)\s+(\d+)\s+(\d+)\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$", line)
    if match:
        table[match.group(1)] = tuple(int(match.group(k)) for k in (2, 3, 6))
        if match.group(1) in horizontal:
            wrong_way[match.group(1)] = int(match.group(5 if horizontal[match.group(1)] else 4))
missing = [name for name in names + ["Total"] if name not in table]
if missing:
    fail("the router's congestion table (GRT-0096) lacks rows for " + ", ".join(missing))

# CHECK
# Capacity, demand and overflow summed over the gcells must be the router's
# own resource, demand and total overflow, layer by layer. The grid keeps
# one usage a gcell and layer, so where the router overflows an edge against
# the layer's direction (its table's Max H on a vertical layer, Max V on a
# horizontal one) that edge's overflow merges with the other's; there the
# overflow must agree within OVERFLOW_TOLERANCE of the router's, elsewhere
# exactly. Capacity and demand agree exactly in every case.
OVERFLOW_TOLERANCE = 0.001
overflow = {name: np.maximum(demand[name] - capacity[name], 0) for name in names}
sums = {name: (int(capacity[name].sum()), int(demand[name].sum()), int(overflow[name].sum())) for name in names}
sums["Total"] = tuple(sum(sums[name][k] for name in names) for k in range(3))


def agrees(name):
    ours, theirs = sums[name], table[name]
    if ours[:2] != theirs[:2]:
        return False
    merged = any(wrong_way[n] for n in names) if name == "Total" else wrong_way[name] > 0
    return ours[2] == theirs[2] or (merged and abs(ours[2] - theirs[2]) <= OVERFLOW_TOLERANCE * theirs[2])


disagree = [f"{name} {sums[name]} against {table[name]}" for name in names + ["Total"] if not agrees(name)]
if disagree:
    fail("per-gcell sums (capacity, demand, overflow) disagree with the router's table: " + "; ".join(disagree))
# The route of this session must reproduce the stage's total overflow.
if table["Total"][2] != stage_overflow:
    fail(f"the router's total overflow in this session, {table['Total'][2]}, disagrees with the stage's overflow "
         f"report ({stage_overflow}, {summary_path})")

# USAGE PER GCELL AND PER TILE
with np.errstate(divide="ignore", invalid="ignore"):
    gcell_usage = {name: np.where(capacity[name] > 0, demand[name] / capacity[name],
                                  np.where(demand[name] > 0, np.inf, np.nan)) for name in names}
starts_x, starts_y = np.arange(0, nx, TILE), np.arange(0, ny, TILE)


def tile_sum(values):
    return np.add.reduceat(np.add.reduceat(values, starts_x, axis=0), starts_y, axis=1)


tile_capacity = {name: tile_sum(capacity[name]) for name in names}
tile_demand = {name: tile_sum(demand[name]) for name in names}
with np.errstate(divide="ignore", invalid="ignore"):
    tile_usage = {name: np.where(tile_capacity[name] > 0, tile_demand[name] / tile_capacity[name],
                                 np.where(tile_demand[name] > 0, np.inf, np.nan)) for name in names}
tile_worst = np.fmax.reduce([tile_usage[name] for name in names])
tile_layer = np.argmax(np.stack([np.nan_to_num(tile_usage[name], nan=-1.0) for name in names]), axis=0)
both = np.ones((nx, ny), dtype=bool)
both[-1, :] = both[:, -1] = False
gcell_worst = np.fmax.reduce([gcell_usage[name] for name in names])
gcell_worst[~both] = np.nan


def edges(lines, index, top):
    return lines[index] / dbu, (lines[index + 1] if index + 1 < len(lines) else top) / dbu


die = block.getDieArea()
tile_x = [edges(grid_x, i, die.xMax()) for i in range(0, nx)]
tile_y = [edges(grid_y, j, die.yMax()) for j in range(0, ny)]


def tile_box(ti, tj):
    i1, j1 = min(nx, (ti + 1) * TILE) - 1, min(ny, (tj + 1) * TILE) - 1
    return tile_x[ti * TILE][0], tile_y[tj * TILE][0], tile_x[i1][1], tile_y[j1][1]


macros = [(inst.getName(), inst.getBBox()) for inst in block.getInsts() if inst.getMaster().isBlock()]


def nearest_macro(x0, y0, x1, y1):
    best = None
    for name, box in macros:
        dx = max(box.xMin() / dbu - x1, x0 - box.xMax() / dbu, 0)
        dy = max(box.yMin() / dbu - y1, y0 - box.yMax() / dbu, 0)
        distance = max(dx, dy) if min(dx, dy) == 0 else (dx * dx + dy * dy) ** 0.5
        if best is None or distance < best[1]:
            best = (name, distance)
    return best


# REPORT
def share(values, threshold):
    valid = values[~np.isnan(values)]
    return 100.0 * (valid > threshold).sum() / max(valid.size, 1)


gcell_um = (grid_x[1] - grid_x[0]) / dbu
lines = [
    f"Global-route congestion, {label} ({database})",
    "Written by flow/measure/congestion.py (make measure-congestion).",
    f"Global route redone in this session: signal layers {signal_layers}, clock layers {clock_layers},",
    f"adjustments {' '.join(adjustments)}, {iterations} congestion iterations.",
    f"Gcells {gcell_um:.2f} x {gcell_um:.2f} um, {nx} x {ny}; tiles {TILE} x {TILE} gcells "
    f"({TILE * gcell_um:.1f} x {TILE * gcell_um:.1f} um).",
    "Usage: demand over the capacity left after the adjustments and the blockages, in tracks. A gcell's",
    "capacity is the router's edge to its east (horizontal layers) or north (vertical layers) neighbour.",
    "Blocked: gcells with no capacity on the layer. Tracks: mean capacity of the other gcells.",
    "",
    f"{'Layer':8} {'Dir':3} {'Adj':>5} {'Capacity':>9} {'Demand':>8} {'Usage':>7} {'Blocked':>8} {'Tracks':>6} "
    f"{'Gcells >80%':>11} {'>90%':>6} {'>100%':>6} {'Tiles >80%':>10} {'>90%':>6} {'>100%':>6} {'Overflow':>8}",
]
for name in names:
    g = np.where(counted[name], gcell_usage[name], np.nan)
    t = tile_usage[name]
    open_gcells = counted[name] & (capacity[name] > 0)
    blocked_share = 100.0 * (counted[name].sum() - open_gcells.sum()) / counted[name].sum()
    lines.append(
        f"{name:8} {'H' if horizontal[name] else 'V':3} {adjustment.get(name, '0'):>5} {sums[name][0]:9d} "
        f"{sums[name][1]:8d} {100.0 * sums[name][1] / max(sums[name][0], 1):6.2f}% {blocked_share:7.1f}% "
        f"{capacity[name][open_gcells].mean():6.1f} "
        f"{share(g, 0.8):10.1f}% {share(g, 0.9):5.1f}% {share(g, 1.0):5.1f}% "
        f"{share(t, 0.8):9.1f}% {share(t, 0.9):5.1f}% {share(t, 1.0):5.1f}% {sums[name][2]:8d}")
lines.append(
    f"{'Worst':8} {'':3} {'':>5} {'':>9} {'':>8} {'':>7} {'':>8} {'':>6} "
    f"{share(gcell_worst, 0.8):10.1f}% {share(gcell_worst, 0.9):5.1f}% {share(gcell_worst, 1.0):5.1f}% "
    f"{share(tile_worst, 0.8):9.1f}% {share(tile_worst, 0.9):5.1f}% {share(tile_worst, 1.0):5.1f}% "
    f"{sums['Total'][2]:8d}")
lines += [
    "",
    f"Total overflow {sums['Total'][2]}: the router's table (GRT-0096) in this session gives {table['Total'][2]},",
    f"the stage's overflow report ({summary_path}) {stage_overflow}.",
    "Capacity, demand and overflow per layer agree exactly with the router's table."
    if all(sums[name] == table[name] for name in names + ["Total"]) else
    "Capacity and demand per layer agree exactly with the router's table, overflow within "
    f"{100 * OVERFLOW_TOLERANCE:.1f}% (overflow against a layer's direction).",
    "Demand of the stored route (the grid that the flow's last global routing left in the database), against",
    "this route's: " + (", ".join(
        f"{name} {stored:d}/{sums[name][1]:d} ({100.0 * (stored - sums[name][1]) / max(sums[name][1], 1):+.1f}%)"
        for name, stored in ((name, int((stored_usage[name] - blocked[name])[counted[name]].sum())) for name in names))
        + "." if stored_comparable else "not compared, the stored grid's tracks differ (other settings)."),
    "",
    f"Ten worst tiles, by the usage of their worst layer (gcells of a {TILE} x {TILE} tile summed):",
    f"{'Rank':4} {'Layer':7} {'x (um)':>17} {'y (um)':>17} {'Usage':>7} {'Demand/capacity':>16}  Nearest macro",
]
order = sorted(((ti, tj) for ti in range(len(starts_x)) for tj in range(len(starts_y))
                if not np.isnan(tile_worst[ti, tj])),
               key=lambda t: (-tile_worst[t], -tile_demand[names[tile_layer[t]]][t], t[1], t[0]))
for rank, (ti, tj) in enumerate(order[:10], 1):
    name = names[tile_layer[ti, tj]]
    x0, y0, x1, y1 = tile_box(ti, tj)
    macro, distance = nearest_macro(x0, y0, x1, y1)
    lines.append(
        f"{rank:4d} {name:7} {x0:8.1f}-{x1:8.1f} {y0:8.1f}-{y1:8.1f} "
        f"{'no cap' if np.isinf(tile_worst[ti, tj]) else f'{100 * tile_worst[ti, tj]:6.1f}%':>7} "
        f"{int(tile_demand[name][ti, tj]):7d}/{int(tile_capacity[name][ti, tj]):<8d}  {macro} at {distance:.1f} um")
report = "\n".join(lines)
print(report)
with open(report_path, "w") as out:
    out.write(report + "\n")

# MAP
# The core, north up, each tile in the colour of its worst layer's usage in
# 10% bands; grey where no layer has capacity; macros outlined in black.
# Below, the scale and one smaller map a layer.
BANDS = [(40, 60, 150), (45, 95, 185), (50, 130, 205), (60, 165, 200), (85, 190, 165),
         (135, 208, 115), (195, 222, 75), (250, 215, 50), (250, 145, 30), (210, 35, 30)]
OVER, BLOCKED = (140, 0, 150), (170, 170, 170)
core = block.getCoreArea()


def colours(values):
    out = np.zeros(values.shape + (3,), dtype=np.uint8)
    out[:] = BLOCKED
    known = ~np.isnan(values)
    band = np.clip(np.ceil(np.where(known, values, 0) * 10) - 1, 0, 9).astype(int)
    out[known] = np.array(BANDS, dtype=np.uint8)[band[known]]
    out[known & (values > 1.0)] = OVER
    return out


def draw_map(image, left, top, width, values):
    """Draws the core's tiles into image at (left, top), width pixels wide; returns the height."""
    scale = core.dx() / width
    height = int(round(core.dy() / scale))
    xs = core.xMin() + (np.arange(width) + 0.5) * scale
    ys = core.yMax() - (np.arange(height) + 0.5) * scale
    ti = np.clip(np.searchsorted(grid_x, xs, side="right") - 1, 0, nx - 1) // TILE
    tj = np.clip(np.searchsorted(grid_y, ys, side="right") - 1, 0, ny - 1) // TILE
    image[top:top + height, left:left + width] = colours(values)[ti[None, :], tj[:, None]]
    for _, box in macros:
        raster.outline(image, left + int((box.xMin() - core.xMin()) / scale), top + int((core.yMax() - box.yMax()) / scale),
                       left + int((box.xMax() - core.xMin()) / scale), top + int((core.yMax() - box.yMin()) / scale),
                       width=2 if width > 800 else 1)
    raster.outline(image, left - 1, top - 1, left + width + 1, top + height + 1, colour=(80, 80, 80), width=1)
    return height, scale


WIDTH, MARGIN = 1600, 64
main_width = WIDTH - 2 * MARGIN
main_height = int(round(core.dy() * main_width / core.dx()))
small_width = (main_width - 3 * 20) // 4
small_height = int(round(core.dy() * small_width / core.dx()))
image = raster.canvas(WIDTH, 60 + main_height + 40 + 110 + 30 + small_height + 40)
raster.text(image, MARGIN, 14, f"GLOBAL-ROUTE CONGESTION, {label}", scale=3)
raster.text(image, MARGIN, 44, f"WORST LAYER ({signal_layers}) PER {TILE * gcell_um:.1f} UM TILE: "
            "DEMAND / CAPACITY AFTER ADJUSTMENTS AND BLOCKAGES. NORTH UP.", scale=2)
top = 70
height, scale = draw_map(image, MARGIN, top, main_width, tile_worst)
# Core coordinates every 500 um along the lower and left edges.
for um in range(0, 2500, 500):
    px = MARGIN + int((um * dbu - core.xMin()) / scale)
    if MARGIN <= px <= MARGIN + main_width:
        image[top + height:top + height + 8, px:px + 2] = (0, 0, 0)
        raster.text(image, px - 10, top + height + 12, f"{um}", scale=2)
    py = top + int((core.yMax() - um * dbu) / scale)
    if top <= py <= top + height:
        image[py:py + 2, MARGIN - 8:MARGIN] = (0, 0, 0)
        raster.text(image, MARGIN - 12 - 12 * len(str(um)), py - 6, f"{um}", scale=2)
raster.text(image, MARGIN + main_width - 40, top + height + 12, "UM", scale=2)

# SCALE
y = top + height + 50
x = MARGIN
raster.text(image, x, y + 8, "USAGE:", scale=2)
x += 90
for band, colour in enumerate(BANDS):
    image[y:y + 30, x:x + 96] = colour
    raster.text(image, x + 14, y + 38, f"{band * 10}-{band * 10 + 10}%", scale=2)
    x += 100
image[y:y + 30, x:x + 96] = OVER
raster.text(image, x + 14, y + 38, ">100%", scale=2)
x += 120
image[y:y + 30, x:x + 50] = BLOCKED
raster.text(image, x + 60, y + 8, "NO CAPACITY", scale=2)
y += 70
raster.outline(image, MARGIN + 90, y, MARGIN + 150, y + 24, width=2)
raster.text(image, MARGIN + 160, y + 5, "SRAM MACRO", scale=2)

# ONE MAP A LAYER
y += 50
for k, name in enumerate(names):
    left = MARGIN + k * (small_width + 20)
    raster.text(image, left, y, f"{name} ({'H' if horizontal[name] else 'V'}, ADJ {adjustment.get(name, '0')})",
                scale=2)
    draw_map(image, left, y + 24, small_width, tile_usage[name])
image = image[:y + 24 + small_height + 20]
raster.write_png(image, map_path, {
    "Title": f"Global-route congestion, {label} ({database})",
    "Software": "flow/measure/congestion.py (make measure-congestion)"})
