# Floorplan and scan targets of the placed design: outline, utilisation,
# macros and keep-outs, pin sides and layers, supplies, and the chains.
import os
import re
import sys

import odb
from openroad import Design, Tech

db_path = sys.argv[1]
chains_path = os.path.join(os.path.dirname(db_path), "scan_chains.txt")

tech = Tech()
tech.readLef(os.environ["TECH_LEF"])
tech.readLef(os.environ["SC_LEF"])
for lef in os.environ["MACRO_LEFS"].split():
    tech.readLef(lef)
design = Design(tech)
design.readDb(db_path)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()

failures = []


def check(ok, text):
    print(("pass  " if ok else "FAIL  ") + text)
    if not ok:
        failures.append(text)


def um(value):
    return value / dbu


# OUTLINE
core = block.getCoreArea()
die = block.getDieArea()
aspect = core.dx() / core.dy()
check(abs(aspect - 1.6) <= 0.016, f"core {um(core.dx()):.2f} x {um(core.dy()):.2f} um, aspect {aspect:.3f} (1.6:1 east-west)")

# UTILISATION
# As initialize_floorplan counts it: standard cells and macros over the core.
core_area = um(core.dx()) * um(core.dy())
macro_area = 0.0
cell_area = 0.0
macros = []
cells = []
for inst in block.getInsts():
    master = inst.getMaster()
    area = um(master.getWidth()) * um(master.getHeight())
    if master.isBlock():
        macro_area += area
        macros.append(inst)
    else:
        cell_area += area
        cells.append(inst)
utilisation = 100.0 * (macro_area + cell_area) / core_area
check(54.0 <= utilisation <= 62.0, f"utilisation {utilisation:.1f} % of the core, cells and macros (56 % of Liberty area at the outline)")

# MACROS
# Bank B on the north edge facing south, NP and LT in the row below, bank A
# on the south edge flipped to face north; halos of 20 um stay free of cells.
check(len(macros) == 7, f"{len(macros)} macros (seven planned)")
by_name = {}
for inst in macros:
    name = re.sub(r".*\.", "", inst.getName())
    by_name[name] = inst
    box = inst.getBBox()
    inside = box.xMin() >= core.xMin() and box.xMax() <= core.xMax() and box.yMin() >= core.yMin() and box.yMax() <= core.yMax()
    check(inside and inst.getPlacementStatus() in ("FIRM", "LOCKED"), f"macro {inst.getName()} inside the core and fixed ({inst.getPlacementStatus()})")
for first in range(len(macros)):
    for second in range(first + 1, len(macros)):
        a = macros[first].getBBox()
        b = macros[second].getBBox()
        apart = a.xMax() <= b.xMin() or b.xMax() <= a.xMin() or a.yMax() <= b.yMin() or b.yMax() <= a.yMin()
        check(apart, f"macros {macros[first].getName()} and {macros[second].getName()} do not overlap")
orients = {"u_ht0": "MX", "u_ht1": "MX", "u_ht2": "R0", "u_ht3": "R0", "u_np0": "R0", "u_np1": "R0", "u_lt": "R0"}
for name, orient in orients.items():
    inst = by_name.get(name)
    check(inst is not None and inst.getOrient() == orient, f"{name} orientation {inst.getOrient() if inst else 'missing'} (planned {orient})")
if all(name in by_name for name in orients):
    top = lambda name: by_name[name].getBBox().yMax()
    bottom = lambda name: by_name[name].getBBox().yMin()
    row = int(3.78 * dbu)
    check(core.yMax() - top("u_ht2") < row and core.yMax() - top("u_ht3") < row, "bank B on the north edge, within one row")
    # Bank A's lower edge sits up to one 0.42 um track above the core's, so
    # that its pins' centre line lies on a horizontal track (macros.py).
    track = int(0.42 * dbu)
    check(all(0 <= bottom(name) - core.yMin() < track for name in ("u_ht0", "u_ht1")),
          "bank A on the south edge, within one 0.42 um track")
    channel = um(bottom("u_ht2") - max(top("u_np0"), top("u_np1"), top("u_lt")))
    check(channel >= 100.0 - 0.01, f"bank B channel {channel:.1f} um (at least 100 um)")
# Tie cells of the macros' tied pins stand beside those pins by design.
halo = int(20 * dbu)
intruders = 0
for inst in cells:
    if inst.getMaster().getName().startswith("sg13g2_tie"):
        continue
    box = inst.getBBox()
    for macro in macros:
        m = macro.getBBox()
        if box.xMax() > m.xMin() - halo and box.xMin() < m.xMax() + halo and box.yMax() > m.yMin() - halo and box.yMin() < m.yMax() + halo:
            intruders += 1
            break
check(intruders == 0, f"{intruders} standard cells other than macro ties inside a 20 um macro halo")

# PINS
# Command port west; dispatch and completion east; clocks, reset, test and
# scan south; signal pins on Metal2 to Metal5.
sides = [(r"^cmd_", "west"), (r"^(dsp|cpl)_", "east"), (r"^(clk_core|clk_host|rst_n|test_mode|scan_en|scan_in|scan_out)", "south")]
signal_layers = {"Metal2", "Metal3", "Metal4", "Metal5"}
wrong_side = []
wrong_layer = []
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    name = bterm.getName()
    side = next((edge for pattern, edge in sides if re.match(pattern, name)), None)
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            if box.getTechLayer().getName() not in signal_layers:
                wrong_layer.append(name)
            x = (box.xMin() + box.xMax()) // 2
            y = (box.yMin() + box.yMax()) // 2
            found = {"west": x <= die.xMin() + dbu, "east": x >= die.xMax() - dbu, "south": y <= die.yMin() + dbu}
            if side is None or not found[side]:
                wrong_side.append(name)
check(not wrong_side, f"{len(wrong_side)} signal pins off their planned edge {wrong_side[:4]}")
check(not wrong_layer, f"{len(wrong_layer)} signal pins outside Metal2 to Metal5 {wrong_layer[:4]}")

# SUPPLIES
# Every supply pin of every instance is on VDD or VSS; the grid uses Metal1,
# Metal4 (macro pins), Metal5 and TopMetal1, never TopMetal2.
unconnected = 0
for inst in block.getInsts():
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            net = iterm.getNet()
            if net is None or net.getName() not in ("VDD", "VSS"):
                unconnected += 1
check(unconnected == 0, f"{unconnected} supply pins not on VDD or VSS")
grid_layers = set()
for net in block.getNets():
    if net.isSpecial():
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    continue
                grid_layers.add(box.getTechLayer().getName())
check("TopMetal2" not in grid_layers and {"Metal5", "TopMetal1"} <= grid_layers, f"grid layers {sorted(grid_layers)}")

# Metal5 stripes over the standard-cell area, not only in the ring and over
# the SRAMs: every 60 um of core height holds one of each supply.
macro_boxes = [inst.getBBox() for inst in macros]
for name in ("VDD", "VSS"):
    centres = set()
    for swire in block.findNet(name).getSWires():
        for box in swire.getWires():
            if box.isVia() or box.getTechLayer().getName() != "Metal5" or box.getWireShapeType() != "STRIPE":
                continue
            over_macro = any(box.xMin() < m.xMax() and box.xMax() > m.xMin() and box.yMin() < m.yMax() and box.yMax() > m.yMin() for m in macro_boxes)
            if not over_macro:
                centres.add((box.yMin() + box.yMax()) // 2)
    rows = sorted(centres)
    gaps = [um(b - a) for a, b in zip([core.yMin()] + rows, rows + [core.yMax()])]
    widest = max(gaps)
    check(len(rows) > 0 and widest <= 60.0, f"{name}: {len(rows)} Metal5 stripe rows over the standard cells, widest gap {widest:.1f} um (60 um allowed)")

# SCAN CHAINS
# Eight chains, seven on clk_core and one on clk_host, within 10 % of each
# other, each from its scan_in to its scan_out, none ending on a synchroniser's
# first stage.
chains = []
with open(chains_path) as text:
    for line in text:
        if line.startswith("chain "):
            fields = line.split()
            chains.append({"clock": fields[2], "length": int(fields[5]), "flops": []})
        elif line.strip():
            chains[-1]["flops"].append(line.strip())
clocks = [chain["clock"] for chain in chains]
check(len(chains) == 8 and clocks.count("clk_core") == 7 and clocks.count("clk_host") == 1, f"chains by clock {clocks}")
lengths = [chain["length"] for chain in chains]
spread = (max(lengths) - min(lengths)) / max(lengths) if lengths else 1.0
check(spread <= 0.10, f"chain lengths {min(lengths)} to {max(lengths)} flops, spread {100 * spread:.1f} %")
last = [chain["flops"][-1] for chain in chains if chain["flops"]]
check(not any("sync_meta" in name for name in last), "no chain ends on a synchroniser's first stage")
scan_flops = sum(lengths)
flops = sum(1 for inst in cells if inst.getMaster().getName().startswith("sg13g2_sdf"))
plain = sum(1 for inst in cells if re.match(r"sg13g2_(dfrbp|dfrbpq|dllrq|dlhq)_", inst.getMaster().getName()))
check(scan_flops == flops and plain == 0, f"{scan_flops} flops on chains, {flops} scan flops, {plain} flops without scan")
for index in range(8):
    out = block.findBTerm(f"scan_out[{index}]")
    net = out.getNet() if out else None
    driven = net is not None and any(iterm.isOutputSignal() for iterm in net.getITerms())
    check(driven, f"scan_out[{index}] driven by a chain")

print(f"{len(failures)} failed")
sys.exit(1 if failures else 0)
