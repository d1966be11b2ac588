"""SRAM flops beside their pins, before global placement.

The specification puts each SRAM's read-data capture flops, and the flops
that launch its address, data and enables, beside its pins. Left to the
global placer, some capture flops landed 220 um from their pins (run r14),
and their nets exceeded the SRAM outputs' 64 fF. Here each such flop is
placed in the rows just outside the macro's halo on its pin edge, as near
its pins' centroid as the rows allow, and fixed (FIRM) so that the global
placer places the rest of the logic around it. global.tcl frees them again
(PLACED) after global placement, so that legalisation and repair treat them
as any other cell.

A flop counts when its D pin is on a net that an SRAM output drives
(capture), or its Q net drives an SRAM input (launch). A flop whose SRAM
pins face opposite ways (on macros of both rows) is left to the placer.
Flops are packed at a third of the rows' density: each keeps twice its
width free to its right, so that clock, repair and hold buffers find room
beside them. At half density (one width free) the rows below the
next-pointer store reached 97.5% of a 40 x 20 um window after timing repair,
mostly flops, hold delay cells and buffers.
"""

import collections
import math
import os
import sys

import odb
from openroad import Design, Tech

DEPTH_ROWS = 16          # rows searched outward from the halo
FILL_GAP = 2.0           # free width to the right of each flop, in flop widths

folder = os.environ["FLOW_DIR"]
halo = float(os.environ["MACRO_HALO"])
tech = Tech()
design = Design(tech)
design.readDb(os.path.join(folder, "floorplan.odb"))
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def um(v):
    return v / dbu


# SRAM PINS
# Pin centres in die coordinates; R0 puts the pins on the bottom edge
# (facing south), MX on the top edge (facing north).
def pin_centre(inst, iterm):
    lx, ly = inst.getLocation()
    height = inst.getMaster().getHeight()
    boxes = [g for mpin in iterm.getMTerm().getMPins() for g in mpin.getGeometry()]
    g = boxes[0]
    gx, gy = (g.xMin() + g.xMax()) // 2, (g.yMin() + g.yMax()) // 2
    orient = inst.getOrient()
    if orient == "R0":
        return lx + gx, ly + gy
    if orient == "MX":
        return lx + gx, ly + height - gy
    sys.exit(f"sram_flops: {inst.getName()} has orientation {orient}; only R0 and MX are planned")


macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
if not macros:
    sys.exit("sram_flops: no macro in the floorplan")
flops = collections.OrderedDict()     # flop name -> {"inst", "kind", "pins": [(macro, x, y)]}
for macro in macros:
    for iterm in macro.getITerms():
        net = iterm.getNet()
        if net is None or iterm.getMTerm().getSigType() in ("POWER", "GROUND"):
            continue
        px, py = pin_centre(macro, iterm)
        if iterm.isOutputSignal():
            ends = [t for t in net.getITerms() if t.isInputSignal() and t.getInst().getMaster().isSequential()
                    and t.getMTerm().getName() == "D"]
            kind = "capture"
        else:
            ends = [t for t in net.getITerms() if t.isOutputSignal() and t.getInst().getMaster().isSequential()]
            kind = "launch"
        for end in ends:
            flop = end.getInst()
            entry = flops.setdefault(flop.getName(), {"inst": flop, "kind": kind, "pins": []})
            if kind == "capture":
                entry["kind"] = "capture"
            entry["pins"].append((macro, px, py))

# ROWS
rows = []
for row in block.getRows():
    box = row.getBBox()
    site_w = row.getSite().getWidth()
    rows.append({"row": row, "x0": box.xMin(), "y0": box.yMin(), "y1": box.yMax(), "site": site_w,
                 "free": [True] * row.getSiteCount(), "orient": row.getOrient()})


def fits(row, first, count):
    if first < 0 or first + count > len(row["free"]):
        return False
    return all(row["free"][first:first + count])


def best_slot(row, target_x, width_sites, keep_sites):
    """Nearest site index to target_x where the flop and its free gap fit."""
    want = round((target_x - row["x0"]) / row["site"] - width_sites / 2)
    want = min(max(want, 0), len(row["free"]) - 1)
    span = width_sites + keep_sites
    for step in range(len(row["free"])):
        for first in (want - step, want + step):
            if fits(row, first, span) or (fits(row, first, width_sites) and first + span > len(row["free"])):
                return first
    return None


# PLACEMENT
# Capture flops first: their nets carry the SRAM outputs' load limit.
order = sorted(flops.values(), key=lambda e: (e["kind"] != "capture", e["inst"].getName()))
placed = collections.Counter()
skipped = []
for entry in order:
    inst = entry["inst"]
    facing = {m.getOrient() for m, _, _ in entry["pins"]}
    if len(facing) != 1:
        skipped.append(inst.getName())
        continue
    tx = sum(p[1] for p in entry["pins"]) / len(entry["pins"])
    ty = sum(p[2] for p in entry["pins"]) / len(entry["pins"])
    south = facing == {"R0"}
    # The band starts one halo beyond the pin edge of the macros it serves.
    edge = min(p[2] for p in entry["pins"]) if south else max(p[2] for p in entry["pins"])
    limit = edge - round(halo * dbu) if south else edge + round(halo * dbu)
    width = inst.getMaster().getWidth()
    best = None
    candidates = [r for r in rows if (r["y1"] <= limit if south else r["y0"] >= limit)]
    candidates.sort(key=lambda r: (limit - r["y1"]) if south else (r["y0"] - limit))
    levels = sorted({r["y0"] for r in candidates}, key=lambda y: abs(y - limit))[:DEPTH_ROWS]
    for row in candidates:
        if row["y0"] not in levels:
            continue
        x1 = row["x0"] + len(row["free"]) * row["site"]
        reach = max(0, row["x0"] - tx, tx - x1) + abs((row["y0"] + row["y1"]) / 2 - ty)
        if best is not None and reach >= best[0]:
            continue
        width_sites = math.ceil(width / row["site"])
        keep_sites = math.ceil(FILL_GAP * width_sites)
        first = best_slot(row, tx, width_sites, keep_sites)
        if first is None:
            continue
        x = row["x0"] + first * row["site"]
        cost = abs(x + width / 2 - tx) + abs((row["y0"] + row["y1"]) / 2 - ty)
        if best is None or cost < best[0]:
            best = (cost, row, first, x, width_sites + keep_sites)
    if best is None:
        sys.exit(f"sram_flops: no room for {inst.getName()} within {DEPTH_ROWS} rows of its SRAM pins")
    _, row, first, x, reserved_sites = best
    # The flop's sites and the free width to its right are closed to the
    # other SRAM flops; the global placer may still use the free width.
    for i in range(first, min(first + reserved_sites, len(row["free"]))):
        row["free"][i] = False
    inst.setOrient(row["orient"])
    inst.setLocation(x, row["y0"])
    inst.setPlacementStatus("FIRM")
    placed[(entry["pins"][0][0].getName(), entry["kind"])] += 1

# REPORT
report = open(os.path.join(folder, "reports", "sram_flops.rpt"), "w")
for out in (sys.stdout, report):
    print("SRAM flops placed beside their pins before global placement (FIRM until it ends)", file=out)
    for (macro, kind), count in sorted(placed.items()):
        print(f"  {macro:<28} {kind:<8} {count:4d}", file=out)
    print(f"  left to the placer (pins on macros facing both ways): {len(skipped)}", file=out)
    for name in skipped:
        print(f"    {name}", file=out)
report.close()
if not placed:
    sys.exit("sram_flops: no SRAM flop found")

design.writeDb(os.path.join(folder, "place", "0_sram_flops.odb"))
