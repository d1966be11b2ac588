"""Instances of a flat gate netlist, and the unit or kind that each counts under.

Counting rules (the tables print them):

- An instance whose name carries a first-level unit as its escaped prefix
  (\\u_pred_array.xxx) counts in that unit: the registers, clock gates and
  SRAMs keep the names of the RTL.
- Fillers, decaps, antenna diodes and tie cells count by cell type, whatever
  their name, in rows of their own.
- Cells that the flow adds count by the prefix of their name, a row a kind
  (KINDS below). A name that no rule places stops the count.
- Synthesis numbers the logic gates it maps (_123456_), so their names carry
  no unit. Such a gate counts in the unit whose name its output net carries;
  otherwise in the unit of the nearest unit-named cell that it feeds, through
  other numbered gates and flow buffers (the most frequent unit at the
  nearest distance, ties to the first name); otherwise in the unit of the
  nearest one that feeds it. Gates that reach no unit either way count as
  'numbered gates of no unit'.
"""

import collections
import re

from rst import need, read_text

# Rows by cell type, before any name rule.
TYPE_KINDS = [
    ("fillers", re.compile(r"^sg13g2_fill_\d+$"), None),
    ("decaps", re.compile(r"^sg13g2_decap_\d+$"), None),
    ("antenna diodes at SRAM pins (sram_antenna_*)", re.compile(r"^sg13g2_antenna"), re.compile(r"^sram_antenna_\d+$")),
    ("antenna diodes of the router's repair (ANTENNA_*)", re.compile(r"^sg13g2_antenna"), re.compile(r"^ANTENNA_")),
    ("tie cells", re.compile(r"^sg13g2_tie(hi|lo)$"), None),
]

# Rows by name prefix: cells that the flow adds after synthesis.
KINDS = [
    ("clock tree: builder's buffers (clkbuf_*)", re.compile(r"^clkbuf_")),
    ("clock tree: builder's delay buffers (delaybuf_*)", re.compile(r"^delaybuf_\d+_")),
    ("clock tree: clock-gate trim stages (gate_trim_buf_*, register_delay_buf_*)",
     re.compile(r"^(gate_trim_buf|register_delay_buf)_\d+$")),
    ("clock tree: trunk-sink buffers (trunk_sink_buf_*)", re.compile(r"^trunk_sink_buf_\d+$")),
    ("clock tree: SRAM clock-pin buffers (sram_clock_buf_*)", re.compile(r"^sram_clock_buf_\d+$")),
    ("clock tree: useful-skew buffers (skew_buf_*)", re.compile(r"^skew_buf_\d+_\d+$")),
    ("port buffers (input*, output*)", re.compile(r"^(input|output)\d+$")),
    ("buffers of placement's repairs (place*)", re.compile(r"^place\d+$")),
    ("repair buffers: fan-out (fanout*)", re.compile(r"^fanout\d+$")),
    ("repair buffers: long wires (wire*)", re.compile(r"^wire\d+$")),
    ("repair buffers: slew and capacitance (load_slew*, max_cap*)", re.compile(r"^(load_slew|max_cap)\d+$")),
    ("repair buffers: setup (rebuffer*, split*)", re.compile(r"^(rebuffer|split)\d+$")),
    ("SRAM output load buffers (macro_load_buf_*)", re.compile(r"^macro_load_buf_\d+$")),
    ("flight ECO: forced buffers on long routes (flight*_buf_*)", re.compile(r"^flight\d+_buf_\d+$")),
    ("hold buffers (hold*)", re.compile(r"^hold\d+$")),
]

NUMBERED = re.compile(r"^_\d+_$")
NUMBERED_ROW = "numbered gates of no unit"

INSTANCE = re.compile(r"^\s*(?P<cell>[A-Za-z_]\w*)\s+(?P<name>\\\S+|[A-Za-z_]\w*)\s*\((?P<pins>.*?)\)\s*;\s*$", re.S)
CONNECTION = re.compile(r"\.(?P<pin>\w+)\s*\(\s*(?P<net>\\\S+|[^()\s]*)\s*\)")
PORT_DECL = re.compile(r"^\s*(?P<dir>input|output|inout)\s+(?:\[(?P<hi>\d+):(?P<lo>\d+)\]\s+)?(?P<name>\\\S+|\w+)\s*;\s*$", re.S)


def clean(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports = {}  # bit -> direction
        self.instances = {}  # name -> (cell, {pin: net})


def read(path):
    """The one module of a flat netlist."""
    text = read_text(path, "netlist")
    need(len(re.findall(r"^\s*module\b", text, re.M)) == 1, f"{path}: not one module (the netlist must be flat)")
    body = text[text.index(");", text.index("module")) + 2:]
    need("endmodule" in body, f"{path}: no endmodule")
    body = body[:body.rindex("endmodule")]
    netlist = Netlist(path)
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith("wire ") or statement.startswith("assign "):
            continue
        match = PORT_DECL.match(statement + ";")
        if match:
            name = clean(match["name"])
            if match["hi"] is None:
                netlist.ports[name] = match["dir"]
            else:
                hi, lo = int(match["hi"]), int(match["lo"])
                for index in range(min(hi, lo), max(hi, lo) + 1):
                    netlist.ports[f"{name}[{index}]"] = match["dir"]
            continue
        match = INSTANCE.match(statement + ";")
        need(match, f"{path}: statement not understood: {statement[:120]}")
        pins = {}
        for connection in CONNECTION.finditer(match["pins"]):
            if connection["net"]:
                pins[connection["pin"]] = clean(connection["net"])
        need(pins or not match["pins"].strip(), f"{path}: instance {match['name']}: connections not understood")
        name = clean(match["name"])
        need(name not in netlist.instances, f"{path}: instance {name} twice")
        netlist.instances[name] = (match["cell"], pins)
    need(netlist.instances, f"{path}: no instance")
    need(netlist.ports, f"{path}: no port declaration")
    return netlist


def classify(netlist, units, cells, macros):
    """{name: ('unit', unit) | ('kind', row) | ('numbered', None)} for every instance."""
    found = {}
    unknown = collections.Counter()
    for name, (cell, _) in netlist.instances.items():
        need(cell in cells or cell in macros,
             f"{netlist.path}: instance {name} is of cell {cell}, which neither the Liberty nor the macro LEFs hold")
        row = None
        for label, cell_rule, name_rule in TYPE_KINDS:
            if cell_rule.match(cell) and (name_rule is None or name_rule.match(name)):
                row = ("kind", label)
                break
        head = name.split(".", 1)[0]
        if row is not None or cell.startswith("sg13g2_antenna"):
            pass
        elif "." in name and head in units:
            row = ("unit", head)
        elif NUMBERED.match(name):
            row = ("numbered", None)
        else:
            for label, rule in KINDS:
                if rule.match(name):
                    row = ("kind", label)
                    break
        if row is None:
            unknown[f"{re.sub(r'[0-9]+', 'N', name)[:40]} ({cell})"] += 1
            continue
        found[name] = row
    need(not unknown, f"{netlist.path}: instances that no counting rule places (by name pattern): "
         + ", ".join(f"{pattern} x{count}" for pattern, count in unknown.most_common(10)))
    return found


def attribute(netlist, rows, units, cells, macros):
    """Give each numbered gate a unit; returns (rows, {rule: count})."""
    def direction(cell, pin):
        if cell in cells:
            directions = cells[cell][1]
            need(pin in directions, f"{netlist.path}: cell {cell} has no pin {pin} in the Liberty")
            return directions[pin].lower()
        pins = macros[cell].pins
        need(pin in pins, f"{netlist.path}: macro {cell} has no pin {pin} in its LEF")
        return pins[pin].direction.lower()

    drivers = collections.defaultdict(list)
    loads = collections.defaultdict(list)
    outputs = {}
    for name, (cell, pins) in netlist.instances.items():
        outputs[name] = []
        for pin, net in pins.items():
            if direction(cell, pin) == "output":
                drivers[net].append(name)
                outputs[name].append(net)
            else:
                loads[net].append(name)

    def fed_by(name):
        """The cells that drive this cell's inputs."""
        cell, pins = netlist.instances[name]
        for net in pins.values():
            if net not in outputs[name]:
                yield from drivers.get(net, ())

    def feeds(name):
        for net in outputs[name]:
            yield from loads.get(net, ())

    units_of = {name: row[1] for name, row in rows.items() if row[0] == "unit"}
    numbered = sorted(name for name, row in rows.items() if row[0] == "numbered")
    # A flow buffer passes the search on; a fixed row (tie, filler, diode) ends it.
    fixed = {label for label, _, _ in TYPE_KINDS}
    passing = {name for name, row in rows.items() if row[0] == "kind" and row[1] not in fixed}
    rules = collections.Counter()
    label = {}

    # RULE 1: the unit that the output net names.
    for name in numbered:
        named = sorted({net.split(".", 1)[0] for net in outputs[name] if "." in net and net.split(".", 1)[0] in units})
        if len(named) == 1:
            label[name] = named[0]
            rules["by the unit that their output net names"] += 1

    def spread(neighbours, rule):
        """A search from every cell with a unit, one distance at a time."""
        known = dict(units_of)
        known.update(label)
        frontier = set(known)
        seen = set(known)
        while frontier:
            votes = collections.defaultdict(collections.Counter)
            reached = set()
            queue = sorted(frontier)
            for name in queue:
                for other in neighbours(name):
                    if other in seen:
                        continue
                    if other in passing:
                        # A flow buffer carries the unit on at the same distance.
                        seen.add(other)
                        known[other] = known[name]
                        queue.append(other)
                    elif rows.get(other, ("",))[0] == "numbered":
                        votes[other][known[name]] += 1
            for other, counter in votes.items():
                best = sorted(counter.items(), key=lambda item: (-item[1], item[0]))[0][0]
                label[other] = known[other] = best
                rules[rule] += 1
                seen.add(other)
                reached.add(other)
            frontier = reached

    # RULE 2: the unit of the nearest unit cell it feeds, searched backwards from those cells.
    spread(fed_by, "by the nearest unit cell that they feed")
    # RULE 3: the unit of the nearest unit cell that feeds it.
    spread(feeds, "by the nearest unit cell that feeds them")

    result = dict(rows)
    for name in numbered:
        if name in label:
            result[name] = ("unit", label[name])
        else:
            result[name] = ("kind", NUMBERED_ROW)
            rules["in no unit"] += 1
    return result, rules
