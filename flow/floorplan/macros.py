"""Macro placement: SRAM rows along the north and south edges, pins facing the logic."""

import fnmatch
import math
import os
import sys

import odb
from openroad import Design, Tech

HALO = float(os.environ["MACRO_HALO"])
CHANNEL = 100.0          # north channel, HT2/HT3 to NP/LT
GAP_HT_NORTH = 40.0      # between HT2 and HT3: two halos
GAP_NP = 40.0            # between NP0 and NP1: two halos
GAP_BANK_B = 120.0       # between NP1 and LT: bank B's read data
GAP_PINS = 160.0         # between HT0 and HT1: clock, reset and scan pins
SITE_W = 0.48
TRACK_Y = 0.42           # horizontal tracks of Metal1 to Metal5 (outline.tcl)

folder = os.path.join(os.environ["FLOW_DIR"], "floorplan")
tech = Tech()
design = Design(tech)
design.readDb(os.path.join(folder, "3_outline.odb"))
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
x0, y0 = core.xMin() / dbu, core.yMin() / dbu
width, height = core.dx() / dbu, core.dy() / dbu


def find(pattern):
    hits = [inst for inst in block.getInsts() if inst.getMaster().isBlock() and fnmatch.fnmatch(inst.getName(), pattern)]
    if len(hits) != 1:
        sys.exit(f"macros: {len(hits)} macros match {pattern}")
    return hits[0]


def size(inst):
    master = inst.getMaster()
    return master.getWidth() / dbu, master.getHeight() / dbu


def pin_row(inst, orient):
    """Offset (dbu) of the signal pins' centre line from the macro's lower edge."""
    master = inst.getMaster()
    centres = set()
    for mterm in master.getMTerms():
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                centres.add((box.yMin() + box.yMax()) // 2)
    if len(centres) != 1:
        sys.exit(f"macros: {master.getName()} has signal pins on {len(centres)} lines; one edge is planned")
    centre = centres.pop()
    return centre if orient == "R0" else master.getHeight() - centre


def place(inst, x, y, orient):
    """x, y: lower-left corner in core coordinates. x snaps down to the site
    grid; y snaps down (up on the core's lower edge) so that the signal pins' centre line lies on a
    horizontal track (TRACK_Y from the die's origin), where Metal2 and Metal3
    route across the pin edge."""
    x = math.floor(x / SITE_W + 1e-6) * SITE_W
    pin_y = (y0 + y) * dbu + pin_row(inst, orient)
    track = round(TRACK_Y * dbu)
    pin_y = math.floor(pin_y / track + 1e-6) * track
    if pin_y - pin_row(inst, orient) < round(y0 * dbu):
        pin_y += track      # a macro on the core's lower edge stays inside it
    inst.setOrient(orient)
    inst.setLocation(round((x0 + x) * dbu), pin_y - pin_row(inst, orient))
    inst.setPlacementStatus("FIRM")
    halo = round(HALO * dbu)
    odb.dbBox_create(inst, halo, halo, halo, halo)
    box = inst.getBBox()
    print(f"macros: {inst.getName():<24} {inst.getMaster().getName():<34} {orient} "
          f"({box.xMin() / dbu:.2f}, {box.yMin() / dbu:.2f}) ({box.xMax() / dbu:.2f}, {box.yMax() / dbu:.2f})")
    return [(box.xMin() / dbu) - x0, (box.yMin() / dbu) - y0, (box.xMax() / dbu) - x0, (box.yMax() / dbu) - y0]


def soft_blockage(x1, y1, x2, y2):
    if x2 <= x1 or y2 <= y1:
        return
    blockage = odb.dbBlockage_create(block, *(round(v * dbu) for v in (x0 + x1, y0 + y1, x0 + x2, y0 + y2)))
    blockage.setSoft()
    print(f"macros: soft blockage ({x0 + x1:.2f}, {y0 + y1:.2f}) ({x0 + x2:.2f}, {y0 + y2:.2f})")


# Every SRAM signal pin lies on the bottom edge in R0: R0 faces them south,
# MX north. Rows within a halo are cut; soft blockages keep the global placer
# out of the channels' mouths.
ht = [find(f"*u_ht{i}") for i in range(4)]
np_ = [find(f"*u_np{i}") for i in range(2)]
lt = find("*u_lt")
mid = width / 2

# NORTH EDGE: BANK B
w, h = size(ht[2])
ht2 = place(ht[2], mid - GAP_HT_NORTH / 2 - w, height - h, "R0")
ht3 = place(ht[3], mid + GAP_HT_NORTH / 2, height - size(ht[3])[1], "R0")

# NEXT POINTERS AND LATENCY TABLE
# One row, centred; its top edge one channel below bank B.
row_w = size(np_[0])[0] + GAP_NP + size(np_[1])[0] + GAP_BANK_B + size(lt)[0]
row_h = max(size(m)[1] for m in np_ + [lt])
row_y = min(ht2[1], ht3[1]) - CHANNEL - row_h
x = mid - row_w / 2
np0 = place(np_[0], x, row_y, "R0")
np1 = place(np_[1], np0[2] + GAP_NP, row_y, "R0")
lt_box = place(lt, np1[2] + GAP_BANK_B, row_y, "R0")

# SOUTH EDGE: BANK A
w, h = size(ht[0])
ht0 = place(ht[0], mid - GAP_PINS / 2 - w, 0, "MX")
ht1 = place(ht[1], mid + GAP_PINS / 2, 0, "MX")

# ROWS
# No cell within a halo of a macro.
design.evalTclString(f"cut_rows -halo_width_x {HALO} -halo_width_y {HALO}")

# CHANNEL MOUTHS
# North channel: both open ends, one halo beyond the outer macros and two in.
channel_y1, channel_y2 = max(np0[3], lt_box[3]), min(ht2[1], ht3[1])
west = min(ht2[0], np0[0])
east = max(ht3[2], lt_box[2])
soft_blockage(west - HALO, channel_y1, max(ht2[0], np0[0]) + 2 * HALO, channel_y2)
soft_blockage(min(ht3[2], lt_box[2]) - 2 * HALO, channel_y1, east + HALO, channel_y2)
# Bank B's read-data gap, and the pin gap between HT0 and HT1.
soft_blockage(np1[2], np1[1], lt_box[0], max(np1[3], lt_box[3]))
soft_blockage(ht0[2], 0, ht1[0], max(ht0[3], ht1[3]))

design.writeDb(os.path.join(folder, "4_macros.odb"))
