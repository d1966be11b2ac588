"""SRAM pins: tracks and flop distances, for one stage's database.

For each macro: signal pins whose centre lies off the tracks of their own
layer (preferred direction, and the crossing direction that Metal3 reaches
them on), and the longest Manhattan distance from an SRAM pin to the pin of
the capture flop it drives (read data) or of the flop that drives it
(address, data, enables). Port pins off the preferred tracks of their layer
are counted too. Usage: sram_pins.py DATABASE REPORT
"""

import sys

import odb
from openroad import Design, Tech

if len(sys.argv) != 3:
    sys.exit("usage: sram_pins.py DATABASE REPORT")
tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()

grids = {}
for grid in block.getTrackGrids():
    grids[grid.getTechLayer().getName()] = (set(grid.getGridX()), set(grid.getGridY()))


def on_tracks(layer, x, y):
    """(on the preferred-direction tracks, on the crossing tracks)."""
    if layer.getName() not in grids:
        sys.exit(f"sram_pins: no track grid on {layer.getName()}")
    xs, ys = grids[layer.getName()]
    if layer.getDirection() == "VERTICAL":
        return x in xs, y in ys
    return y in ys, x in xs


def centre(box):
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


# Repair, hold and load buffers may stand between an SRAM pin and its flop:
# the walk goes through buffers, inverters and delay cells.
BUFFERS = ("sg13g2_buf_", "sg13g2_inv_", "sg13g2_dlygate", "sg13g2_dlyb")


def is_buffer(inst):
    return inst.getMaster().getName().startswith(BUFFERS)


def output_net(inst):
    outs = [t.getNet() for t in inst.getITerms() if t.isOutputSignal() and t.getNet() is not None]
    return outs[0] if outs else None


def capture_flops(net, depth=0):
    ends = []
    for term in net.getITerms():
        if not term.isInputSignal():
            continue
        inst = term.getInst()
        if inst.getMaster().isSequential():
            ends.append(term)
        elif is_buffer(inst) and depth < 8 and output_net(inst) is not None:
            ends += capture_flops(output_net(inst), depth + 1)
    return ends


def launch_flops(net, depth=0):
    for term in net.getITerms():
        if not term.isOutputSignal():
            continue
        inst = term.getInst()
        if inst.getMaster().isSequential():
            return [term]
        if is_buffer(inst) and depth < 8:
            inputs = [t.getNet() for t in inst.getITerms() if t.isInputSignal() and t.getNet() is not None]
            if inputs:
                return launch_flops(inputs[0], depth + 1)
    return []


lines = []
ports = off_ports = 0
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            ports += 1
            off_ports += not on_tracks(box.getTechLayer(), *centre(box))[0]
lines.append(f"port pins: {ports}, off the tracks of their layer: {off_ports}")

macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
if not macros:
    sys.exit("sram_pins: no macro in the database")
lines.append(f"{'macro':<26} {'pins':>5} {'off pref':>8} {'off cross':>9} {'capture':>7} {'longest um':>10} "
             f"{'launch':>6} {'longest um':>10}")
totals = [0, 0, 0]
for macro in macros:
    pins = off_pref = off_cross = 0
    far = {"capture": 0.0, "launch": 0.0}
    flops = {"capture": set(), "launch": set()}
    for iterm in macro.getITerms():
        if iterm.getMTerm().getSigType() in ("POWER", "GROUND"):
            continue
        box = iterm.getBBox()
        layer = iterm.getMTerm().getMPins()[0].getGeometry()[0].getTechLayer()
        x, y = centre(box)
        pins += 1
        pref, cross = on_tracks(layer, x, y)
        off_pref += not pref
        off_cross += not cross
        net = iterm.getNet()
        if net is None:
            continue
        if iterm.isOutputSignal():
            ends = capture_flops(net)
            kind = "capture"
        else:
            ends = launch_flops(net)
            kind = "launch"
        for end in ends:
            ex, ey = centre(end.getBBox())
            far[kind] = max(far[kind], (abs(ex - x) + abs(ey - y)) / dbu)
            flops[kind].add(end.getInst().getName())
    totals[0] += pins
    totals[1] += off_pref
    totals[2] += off_cross
    lines.append(f"{macro.getName():<26} {pins:5d} {off_pref:8d} {off_cross:9d} {len(flops['capture']):7d} "
                 f"{far['capture']:10.1f} {len(flops['launch']):6d} {far['launch']:10.1f}")
lines.append(f"SRAM signal pins: {totals[0]}, off the preferred tracks: {totals[1]}, off the crossing tracks: {totals[2]}")
text = "\n".join(lines)
print(text)
with open(sys.argv[2], "w") as report:
    report.write(text + "\n")
