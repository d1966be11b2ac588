"""Figure tables of the block's hand-off note, written as one reStructuredText file.

Reads a finished build (both revisions' final databases, netlists, flow
reports and sign-off reports), the committed views and the committed
constraints, and writes the tables that the hand-off note includes: pins,
clock insertion, scan chains, size by unit, sign-off figures, flight changes
and deliverables with their sha256. Every input that is missing, and every
report line it cannot read, stops it with a message and a non-zero exit; it
writes its output only when every table is complete.

Usage (from the repository's root):
  python3 flow/report/handoff_tables.py --flow build/flow --flight build/flow/flight \\
    --signoff build/signoff --views views --run NAME --out doc/handoff_tables.rst
The standard-cell Liberty ($LIB_SLOW) and the SRAM LEFs ($MACRO_LEFS) come
from the environment that the kit's env file sets.
"""

import argparse
import collections
import glob
import hashlib
import json
import os
import shlex
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import lef_read  # noqa: E402
import liberty_read  # noqa: E402
import netlist_read  # noqa: E402
import reports_read  # noqa: E402
import sdc_read  # noqa: E402
import signoff_read  # noqa: E402
from rst import Missing, heading, list_table, need, number, read_text  # noqa: E402

REVISIONS = ("base", "flight")
EDGES = ("west", "east", "south", "north")


def ns(value):
    """A time or length with as many decimals as it needs, and at least one."""
    text = f"{value:.3f}".rstrip("0")
    return text + "0" if text.endswith(".") else text


# INPUTS

def arguments():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--flow", required=True, help="the base revision's build folder (build/flow)")
    parser.add_argument("--flight", required=True, help="the flight revision's build folder (build/flow/flight)")
    parser.add_argument("--signoff", required=True, help="the sign-off folder holding NAME/report.json")
    parser.add_argument("--views", required=True, help="the committed views folder (views/)")
    parser.add_argument("--run", required=True, help="the run name printed in the header")
    parser.add_argument("--out", required=True, help="the .rst file to write")
    parser.add_argument("--sdc", default="flow/sdc", help="the committed constraint folder")
    parser.add_argument("--flight-sdc", default="eco/flight", help="the flight revision's mode constraints")
    parser.add_argument("--modes", default="func shift", help="the modes whose SDC the views hold")
    parser.add_argument("--design", default=os.environ.get("DESIGN", "batroun_dau"), help="the design's name")
    return parser.parse_args()


def environment(name):
    value = os.environ.get(name, "").strip()
    need(value, f"environment: ${name} is not set (source the kit's env file)")
    return value


def corner_rank(corner):
    """slow, typical, fast, as the specification lists the corners."""
    for rank, prefix in enumerate(("slow", "typ", "fast")):
        if corner.startswith(prefix):
            return (rank, corner)
    return (3, corner)


def view_corners(views, design):
    """The corners of the committed Liberty views, from their file names."""
    found = {}
    for revision in REVISIONS:
        files = glob.glob(os.path.join(views, revision, f"{design}_*.lib"))
        need(files, f"views: no {design}_*.lib in {os.path.join(views, revision)}")
        found[revision] = sorted((os.path.basename(path)[len(design) + 1:-4] for path in files), key=corner_rank)
    need(found["base"] == found["flight"], f"views: the revisions' Liberty corners differ: {found}")
    return found["base"]


def unit_names(flow):
    """First-level instances of the top, from synthesis's per-module statistics.

    read_slang names each module instance MODULE$TOP.INSTANCE.PATH; the
    instance after the top is a first-level unit.
    """
    path = os.path.join(flow, "synth", "units.json")
    try:
        modules = json.loads(read_text(path, "synthesis unit statistics"))["modules"]
    except (json.JSONDecodeError, KeyError, TypeError):
        raise Missing(f"{path}: no 'modules' table") from None
    units = set()
    for name in modules:
        _, _, where = name.lstrip("\\").partition("$")
        parts = where.split(".")
        if len(parts) >= 2:
            units.add(parts[1])
    need(units, f"{path}: no module instance below the top")
    return units


# PINS

def edge_of(shape, width, height):
    _, x0, y0, x1, y1 = shape
    touching = [edge for edge, hit in (("west", x0 <= 1e-6), ("east", x1 >= width - 1e-6),
                                       ("south", y0 <= 1e-6), ("north", y1 >= height - 1e-6)) if hit]
    return touching


def pin_places(macro):
    """{pin: (layers, edge, low, high)}: signal pins on the die's edges, positions in um along the edge."""
    width, height = macro.size
    places = {}
    for pin in macro.pins.values():
        if pin.use not in ("SIGNAL", "CLOCK"):
            continue
        edges = set()
        positions = []
        for shape in pin.shapes:
            touching = edge_of(shape, width, height)
            need(len(touching) == 1, f"LEF: pin {pin.name} shape {shape[1:]} touches {len(touching)} edges of the die")
            edges.add(touching[0])
            _, x0, y0, x1, y1 = shape
            positions.append((y0 + y1) / 2 if touching[0] in ("west", "east") else (x0 + x1) / 2)
        need(len(edges) == 1, f"LEF: pin {pin.name} has shapes on edges {sorted(edges)}")
        places[pin.name] = (tuple(sorted({shape[0] for shape in pin.shapes})), edges.pop(), min(positions), max(positions))
    return places


def budget(mode, port, direction):
    """(clock words, budget words) of one port bit in one mode, or Missing."""
    table = mode.input_delays if direction == "INPUT" else mode.output_delays
    entries = table.get(port, [])
    if entries:
        by_clock = collections.OrderedDict()
        for clock, reference, side, value in entries:
            key = (clock, reference)
            by_clock.setdefault(key, {})[side] = value
        clocks = []
        values = []
        for (clock, reference), sides in by_clock.items():
            need("max" in sides and "min" in sides,
                 f"constraints, mode {mode.name}: {port} has a {'max' if 'max' in sides else 'min'} delay alone on {clock}")
            clocks.append(clock + (" (mean)" if reference == sdc_read.MEAN_ARRIVAL else " (edge)"))
            kind = "in" if direction == "INPUT" else "out"
            values.append(f"{kind} {ns(sides['max'])} / {ns(sides['min'])}")
        return ", ".join(clocks), "; ".join(values)
    for clock, (period, sources) in mode.clocks.items():
        if port in sources:
            return clock, f"clock, period {ns(period)} ns"
    if port in mode.cases:
        return "none", f"held at {mode.cases[port]} (case analysis)"
    if port in mode.max_delays_from:
        words = []
        for value, options in mode.max_delays_from[port]:
            words.append(f"asynchronous, at most {ns(value)} ns" +
                         (" without clock latency" if options.get("-ignore_clock_latency") else ""))
        if any(options.get("-hold") for options in mode.false_paths_from.get(port, [])):
            words.append("hold cut")
        return "none", ", ".join(words)
    raise Missing(f"constraints, mode {mode.name} ({', '.join(mode.files)}): port {port} has neither a "
                  f"{'set_input_delay' if direction == 'INPUT' else 'set_output_delay'} nor a clock, case "
                  f"analysis or set_max_delay that explains it")


def drive(mode, port, direction):
    if direction == "INPUT":
        if port not in mode.drivers:
            return "no driving cell in the SDC"
        cell, pin = mode.drivers[port]
        return f"driven by {cell}" + (f" ({pin})" if pin else "")
    if port not in mode.loads:
        return "no load in the SDC"
    return f"load {mode.loads[port]:.3f} pF"


def bus_rows(bits):
    """Runs of consecutive bits with equal attributes: [(name, [bits])]."""
    groups = collections.OrderedDict()
    for name in bits:
        base, index = lef_read.split_bit(name)
        groups.setdefault(base, []).append((index, name))
    runs = []
    for base, members in groups.items():
        if members[0][0] is None:
            need(len(members) == 1, f"LEF: port {base} is both a scalar and a bus")
            runs.append((base, [members[0][1]]))
            continue
        members.sort()
        run = [members[0]]
        for member in members[1:]:
            if member[0] == run[-1][0] + 1 and bits[member[1]] == bits[run[-1][1]]:
                run.append(member)
            else:
                runs.append((base, run))
                run = [member]
        runs.append((base, run))
    rows = []
    for base, run in runs:
        if isinstance(run[0], str):
            rows.append((base, run))
        elif len(run) == 1:
            rows.append((run[0][1], [run[0][1]]))
        else:
            rows.append((f"{base}[{run[-1][0]}:{run[0][0]}]", [name for _, name in run]))
    return rows


def section_pins(context):
    macro = context["lef"]["base"]
    width, height = macro.size
    places = pin_places(macro)
    flight_places = pin_places(context["lef"]["flight"])
    need(places == flight_places and macro.size == context["lef"]["flight"].size,
         "LEF: the revisions' abstract LEFs differ in die size or signal pins; the pin table holds one set")
    modes = context["modes"]
    directions = {name: pin.direction for name, pin in macro.pins.items() if name in places}
    netlist_ports = {name: direction.upper() for name, direction in context["netlist"]["base"].ports.items()}
    need(netlist_ports == directions, "LEF and final netlist: the port lists or directions differ")

    attributes = {}
    references = set()
    for name, direction in directions.items():
        layers, edge, low, high = places[name]
        per_mode = []
        for mode, flight_mode in zip(modes, context["flight_modes"]):
            clock, value = budget(mode, name, direction)
            per_mode.append((clock, value, drive(mode, name, direction)))
            need((clock, value, drive(mode, name, direction)) ==
                 (*budget(flight_mode, name, direction), drive(flight_mode, name, direction)),
                 f"constraints, mode {mode.name}: port {name} has another budget, driver or load in the flight "
                 f"revision ({', '.join(flight_mode.files)}); the pin table holds one set")
            references.update(word for word in ("(mean)", "(edge)") if word in clock)
        attributes[name] = (direction, layers, edge, tuple(per_mode))
    lines = heading("Pins")
    lines += [
        f"Every signal port of the block, from the abstract LEF of the base revision (die {number(width, 2)} x "
        f"{number(height, 2)} um; "
        f"the flight revision's LEF has the same die and signal pins). Bus bits that share direction, layer, edge, "
        f"clock and budgets form one row. The position is the pin centre along its edge, in um from the die's "
        f"lower left corner: y on the west and east edges, x on the south and north edges.",
        "",
        f"Budgets come from the committed constraints of each mode ({', '.join(mode.name for mode in modes)}): "
        f"'in MAX / MIN' is the set_input_delay and 'out MAX / MIN' the set_output_delay in ns, outside the block, "
        f"against the clock named. A clock marked (mean) is counted from the registers' mean clock arrival "
        f"(the reference pin that sign-off's at_mean_arrival procedure picks), one marked (edge) from the "
        f"clock's edge at its port. A port without a budget shows the statement that explains it: its clock, "
        f"its case analysis or its asynchronous bound. The driver and load are the SDC's set_driving_cell and "
        f"set_load. The flight revision's constraints give every port the same budget, driver and load.",
        "",
    ]
    need(references, "constraints: no port budget at all")
    ordered = sorted(directions, key=lambda name: (EDGES.index(places[name][1]), places[name][2], name))
    rows = []
    for label, bits in bus_rows(collections.OrderedDict((name, attributes[name]) for name in ordered)):
        direction, layers, edge, per_mode = attributes[bits[0]]
        low = min(places[bit][2] for bit in bits)
        high = max(places[bit][3] for bit in bits)
        clocks = sorted({entry[0] for entry in per_mode}, key=lambda c: [e[0] for e in per_mode].index(c))
        drives = sorted({entry[2] for entry in per_mode})
        rows.append([f"``{label}``", direction.lower(), str(len(bits)), ", ".join(layers), edge,
                     f"{low:.2f}" if low == high else f"{low:.2f} to {high:.2f}", "; ".join(clocks)]
                    + [entry[1] for entry in per_mode] + ["; ".join(drives)])
    rows.sort(key=lambda row: (EDGES.index(row[4]), float(row[5].split()[0]), row[0]))
    header = ["Port", "Dir", "Width", "Layer", "Edge", "Position (um)", "Clock"] + \
             [f"{mode.name}: max / min (ns)" for mode in modes] + ["Driver or load"]
    lines += list_table(header, rows)

    folders = {revision: os.path.dirname(revision_modes[0].files[0])
               for revision, revision_modes in (("base", modes), ("flight", context["flight_modes"]))}
    lines += [f"The clocks and limits of each mode, from each revision's constraints ({folders['base']} for the "
              f"base, {folders['flight']} for the flight revision):", ""]
    rows = []
    for revision, revision_modes in (("base", modes), ("flight", context["flight_modes"])):
        for mode in revision_modes:
            where = f"constraints, {revision} mode {mode.name}"
            need(set(mode.uncertainty) == {"setup", "hold"}, f"{where}: no setup and hold clock uncertainty")
            need(mode.max_transition is not None, f"{where}: no set_max_transition")
            rows.append([revision, mode.name,
                         ", ".join(f"{clock} {ns(period)} ns" for clock, (period, _) in sorted(mode.clocks.items())),
                         ns(mode.uncertainty["setup"]), ns(mode.uncertainty["hold"]), ns(mode.max_transition)])
    lines += list_table(["Revision", "Mode", "Clock periods", "Setup uncertainty (ns)", "Hold uncertainty (ns)",
                         "Max transition (ns)"], rows)

    supplies = [pin for pin in macro.pins.values() if pin.use in ("POWER", "GROUND")]
    need(supplies, "LEF: no POWER or GROUND pin")
    lines += ["The supply pins are stripes of the block's grid, not edge pins:", ""]
    rows = []
    for pin in sorted(supplies, key=lambda pin: pin.name):
        layers = sorted({shape[0] for shape in pin.shapes})
        widths = sorted({round(min(x1 - x0, y1 - y0), 3) for _, x0, y0, x1, y1 in pin.shapes})
        vertical = sum(1 for _, x0, y0, x1, y1 in pin.shapes if y1 - y0 > x1 - x0)
        xs = sorted((x0 + x1) / 2 for _, x0, y0, x1, y1 in pin.shapes)
        rows.append([f"``{pin.name}``", pin.use.lower(), ", ".join(layers), str(len(pin.shapes)),
                     ", ".join(ns(value) for value in widths),
                     f"{vertical} vertical, {len(pin.shapes) - vertical} horizontal",
                     f"x {xs[0]:.2f} to {xs[-1]:.2f}"])
    lines += list_table(["Pin", "Use", "Layer", "Shapes", "Width (um)", "Orientation", "Centres"], rows)
    return lines


# CLOCKS

def section_clocks(context):
    corners = context["corners"]
    design = context["design"]
    models = {}
    for revision in REVISIONS:
        for corner in corners:
            path = os.path.join(context["views"], revision, f"{design}_{corner}.lib")
            paths = liberty_read.clock_tree_paths(path, design)
            need(paths, f"{path}: no min_clock_tree_path or max_clock_tree_path timing group")
            models[revision, corner] = (path, paths)
    clocks = sorted(models["base", corners[0]][1])
    for (revision, corner), (path, paths) in models.items():
        need(sorted(paths) == clocks, f"{path}: clock pins {sorted(paths)} against {clocks} in the base's first corner")
        for clock in clocks:
            for side in ("min", "max"):
                need(side in paths[clock] and set(paths[clock][side]) == {"rise", "fall"},
                     f"{path}: clock {clock} lacks the {side} clock tree path's rise or fall value")
    # The text below says that the models start at the pin with no driver and no derate.
    views_sdc = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "final", "views.sdc")
    for line in read_text(views_sdc, "the views' constraints").splitlines():
        need(not line.strip().startswith(("set_driving_cell", "set_timing_derate", "source")),
             f"{views_sdc}: '{line.strip()}': the Liberty models no longer start at an undriven, underated pin")
    func = context["modes"][0]
    drivers = sorted({drive(func, clock, "INPUT") for clock in clocks})
    lines = heading("Clock insertion delay")
    lines += [
        "Clock insertion delay per clock pin, from the committed Liberty models of each revision. OpenROAD's "
        "write_timing_model writes, for each propagated clock's input pin, a min_clock_tree_path and a "
        "max_clock_tree_path timing group with a scalar cell_rise and cell_fall: the earliest and the latest "
        "arrival of the clock at the registers, from the pin. The models are written with the views' own "
        "constraints, which set no driving cell and no derate, so the figures start at the pin's own edge; "
        "a chip adds its clock driver's delay."
        + "".join(f" The committed {revision} models differ from this build's views (see Deliverables): the "
                  f"{revision} columns are the committed models' figures."
                  for revision in REVISIONS
                  if any(state == "differs" and name.endswith(".lib")
                         for (rev, name), state in context["committed"].items() if rev == revision)),
        "",
    ]
    rows = []
    for clock in clocks:
        for corner in corners:
            row = [clock, corner]
            for revision in REVISIONS:
                paths = models[revision, corner][1][clock]
                for side in ("min", "max"):
                    row.append(f"{paths[side]['rise']:.3f} / {paths[side]['fall']:.3f}")
            rows.append(row)
    lines += list_table(["Clock", "Corner", "Base min, rise / fall (ns)", "Base max, rise / fall (ns)",
                         "Flight min, rise / fall (ns)", "Flight max, rise / fall (ns)"], rows)

    lines += [
        "The flow's own measurement of each final database (flow/measure/clocks.tcl, reports "
        "reports/measure_final_clocks_CORNER.rpt of each build folder) takes each register's clock arrival "
        "midway between the early and the late path, on the flow's extraction, with each clock port "
        f"{' or '.join(drivers)} as the constraints set. Its spread over the registers is the "
        "skew; the SRAM clock pins are given against the registers' mean.",
        "",
    ]
    rows = []
    for revision, folder in (("base", context["flow"]), ("flight", context["flight"])):
        found = sorted(glob.glob(os.path.join(folder, "reports", "measure_final_clocks_*.rpt")))
        need(found, f"{folder}/reports: no measure_final_clocks_*.rpt")
        need(any(path.endswith("_slow.rpt") for path in found) and any(path.endswith("_fast.rpt") for path in found),
             f"{folder}/reports: measure_final_clocks_slow.rpt and _fast.rpt are both needed")
        for path in sorted(found, key=lambda path: corner_rank(path.rsplit("_", 1)[1])):
            report = reports_read.clocks(path)
            corner = report["heading"].split(", ")[1]
            need(corner in corners, f"{path}: corner {corner} is none of the views' {corners}")
            for clock in clocks:
                need(clock in report["clocks"], f"{path}: no clock {clock}")
                entry = report["clocks"][clock]
                registers = entry["registers"]
                srams = entry.get("srams")
                rows.append([revision, clock, corner, number(registers["pins"]),
                             f"{registers['min']:.3f} / {registers['mean']:.3f} / {registers['max']:.3f}",
                             f"{registers['skew']:.3f}",
                             f"{srams['pins']}: {srams['low']:+.3f} to {srams['high']:+.3f}" if srams else "no SRAM clock pin"])
    lines += list_table(["Revision", "Clock", "Corner", "Register pins", "Insertion min / mean / max (ns)",
                         "Skew (ns)", "SRAM clock pins from the register mean (ns)"], rows)

    lines += [
        "Sign-off's mean clock arrival over the registers (figures clock_arrival_CLOCK_MODE_CORNER_ns of each "
        "report.json; the reference from which the port budgets count), and its register clock skew and "
        "port-register skew:",
        "",
    ]
    rows = []
    for clock in clocks:
        for corner in corners:
            row = [clock, corner]
            for revision in REVISIONS:
                report = context["signoff"][revision]
                row.append(" / ".join(f"{report.figure(f'clock_arrival_{clock}_{mode.name}_{corner}_ns'):.3f}"
                                      for mode in context["modes"]))
            rows.append(row)
    modes = " / ".join(mode.name for mode in context["modes"])
    lines += list_table(["Clock", "Corner", f"Base mean arrival, {modes} (ns)", f"Flight mean arrival, {modes} (ns)"], rows)
    rows = [[name, *(f"{context['signoff'][revision].figure(key):.3f}" for revision in REVISIONS)]
            for name, key in (("register clock skew, clock_skew_ns (ns)", "clock_skew_ns"),
                              ("port registers' skew from the mean, port_skew_ns (ns)", "port_skew_ns"),
                              ("slowest clock-pin transition, clock_slew_ps (ps)", "clock_slew_ps"))]
    lines += list_table(["Sign-off clock figure", "Base", "Flight"], rows)
    return lines


# SCAN

def section_scan(context):
    path = os.path.join(context["flow"], "place", "scan_chains.txt")
    flops = []
    chains = reports_read.scan_chains(path, flops)
    for revision in REVISIONS:
        instances = context["netlist"][revision].instances
        absent = [flop for flop in flops if flop not in instances]
        need(not absent, f"{path}: {len(absent)} of its {len(flops)} flops are not in the {revision} revision's "
             f"final netlist (first: {absent[:1]}): the list is not of this build")
    need(len(set(flops)) == len(flops), f"{path}: a flop stands in two places of the chains")
    ports = context["lef"]["base"].pins
    clocks = context["modes"][0].clocks
    rows = []
    for index, clock, scan_in, scan_out, flops in chains:
        for port in (scan_in, scan_out):
            need(port in ports, f"{path}: chain {index}'s port {port} is not a port of the LEF")
        need(clock in clocks, f"{path}: chain {index}'s clock {clock} is not a clock of the constraints")
        rows.append([str(index), clock, f"``{scan_in}``", f"``{scan_out}``", number(flops)])
    per_clock = collections.Counter()
    for _, clock, _, _, flops in chains:
        per_clock[clock] += flops
    lengths = [chain[4] for chain in chains]
    lines = heading("Scan chains")
    lines += [
        f"The scan chains as stitched after global placement (place/scan_chains.txt of the base build). Every "
        f"flop of the list is in both revisions' final netlists. {len(chains)} chains, "
        + ", ".join(f"{number(count)} flops on {clock}" for clock, count in sorted(per_clock.items()))
        + f"; the shortest chain is {100.0 * (max(lengths) - min(lengths)) / max(lengths):.1f}% shorter than the "
        f"longest. Case analysis of each mode: "
        + "; ".join(f"{mode.name} holds " + ", ".join(f"{port} at {value}" for port, value in sorted(mode.cases.items()))
                    for mode in context["modes"] if mode.cases) + ".",
        "",
    ]
    lines += list_table(["Chain", "Clock", "Scan in", "Scan out", "Length (flops)"], rows)
    return lines


# SIZE

LOGIC_EXCLUDED = ("sg13g2_buf_", "sg13g2_dlygate", "sg13g2_tie", "sg13g2_antenna", "sg13g2_fill_", "sg13g2_decap_")


def count_revision(context, revision, folder):
    """Rows of one revision's final netlist: {row: [cells, area]}, rules, macros, totals."""
    netlist = context["netlist"][revision]
    cells, macros, units = context["cells"], context["macros"], context["units"]
    rows = netlist_read.classify(netlist, units, cells, macros)
    rows, rules = netlist_read.attribute(netlist, rows, units, cells, macros)
    table = collections.OrderedDict()
    macro_rows = collections.Counter()
    standard = [0, 0.0]
    logic = [0, 0.0]
    lef_area = 0.0
    for name, (kind, key) in rows.items():
        cell = netlist.instances[name][0]
        if cell in macros:
            need(kind == "unit", f"{netlist.path}: macro {name} carries no unit name")
            macro_rows[cell] += 1
            continue
        area = cells[cell][0]
        entry = table.setdefault((kind, key), [0, 0.0])
        entry[0] += 1
        entry[1] += area
        standard[0] += 1
        standard[1] += area
        need(cell in context["cell_lefs"], f"{netlist.path}: cell {cell} has no size in the standard-cell LEF")
        width, height = context["cell_lefs"][cell].size
        lef_area += width * height
        if not cell.startswith(LOGIC_EXCLUDED):
            logic[0] += 1
            logic[1] += area
    need(not any(key == ("kind", "fillers") for key in table), f"{netlist.path}: holds fillers; the count expects "
         f"final.v written without them")

    # FILLERS
    # final.v leaves them out; the views' physical netlist holds them.
    path = os.path.join(folder, "views", f"{context['design']}_phys.v")
    physical = netlist_read.read(path)
    fill = [0, 0.0]
    others = 0
    for name, (cell, _) in physical.instances.items():
        if netlist_read.TYPE_KINDS[0][1].match(cell):
            need(cell in cells, f"{path}: filler {cell} has no Liberty area")
            fill[0] += 1
            fill[1] += cells[cell][0]
        else:
            others += 1
            need(name in netlist.instances, f"{path}: instance {name} is not in {netlist.path}")
    need(others == len(netlist.instances), f"{path}: {others} instances besides fillers against "
         f"{len(netlist.instances)} in {netlist.path}")
    need(fill[0], f"{path}: no filler cell")
    return {"rows": table, "rules": rules, "macros": macro_rows, "standard": standard, "logic": logic, "lef_area": lef_area,
            "fill": fill, "path": netlist.path, "physical": path}


def section_size(context):
    counts = {"base": count_revision(context, "base", context["flow"]),
              "flight": count_revision(context, "flight", context["flight"])}
    macros = context["macros"]
    keys = []
    for revision in REVISIONS:
        for key in counts[revision]["rows"]:
            if key not in keys:
                keys.append(key)
    base_rows = counts["base"]["rows"]
    unit_keys = sorted((key for key in keys if key[0] == "unit"), key=lambda key: -base_rows.get(key, [0, 0.0])[1])
    kind_order = [label for label, _, _ in netlist_read.TYPE_KINDS] + [label for label, _ in netlist_read.KINDS] + \
                 [netlist_read.NUMBERED_ROW]
    kind_keys = sorted((key for key in keys if key[0] == "kind"), key=lambda key: kind_order.index(key[1]))

    def cells_area(revision, key):
        return counts[revision]["rows"].get(key, [0, 0.0])

    rows = []
    for key in unit_keys + kind_keys:
        base, flight = cells_area("base", key), cells_area("flight", key)
        label = f"unit ``{key[1]}``" if key[0] == "unit" else key[1]
        rows.append([label, number(base[0]), number(base[1]), number(flight[0]), number(flight[1]),
                     f"{flight[0] - base[0]:+,d}"])
    totals = []
    for label, field in (("standard cells without fillers", "standard"), ("logic cells alone", "logic"),
                         ("fillers (from the physical netlist)", "fill")):
        base, flight = counts["base"][field], counts["flight"][field]
        totals.append([f"**{label}**", number(base[0]), number(base[1]), number(flight[0]), number(flight[1]),
                       f"{flight[0] - base[0]:+,d}"])
    for cell in sorted(set(counts["base"]["macros"]) | set(counts["flight"]["macros"])):
        width, height = macros[cell].size
        base, flight = counts["base"]["macros"][cell], counts["flight"]["macros"][cell]
        totals.append([f"SRAM macro {cell} ({width:g} x {height:g} um)", number(base), number(base * width * height),
                       number(flight), number(flight * width * height), f"{flight - base:+,d}"])

    rules = counts["base"]["rules"]
    signoff = {revision: context["signoff"][revision] for revision in REVISIONS}
    lines = heading("Size by unit")
    lines += [
        "Cells of each revision's final netlist (final.v of each build folder, written without fillers), with "
        "standard-cell area from the slow Liberty's area attributes (um2) and the SRAMs' area from their LEF "
        "sizes. The counting rules:",
        "",
        "- An instance whose name begins with a first-level unit (``\\u_pred_array.``) counts in that unit: "
        "registers, clock gates and SRAMs keep their RTL names. The units are the first-level instances of "
        "synthesis's module statistics (synth/units.json).",
        "- Fillers, decaps, antenna diodes and tie cells count by cell type in rows of their own, whatever "
        "their names.",
        "- Cells that the flow adds count by the prefix of their name, one row a kind; a name that no rule "
        "places stops the tables.",
        "- Synthesis numbers the gates it maps (``_123456_``), so their names carry no unit. Such a gate counts "
        "in the unit that its output net names; otherwise in the unit of the nearest unit-named cell it feeds, "
        "through other numbered gates and flow buffers (the most frequent unit at the nearest distance, ties "
        "to the first name in order); otherwise in the unit of the nearest unit-named cell that feeds it. In "
        "the base revision " + ", ".join(f"{number(count)} gates count {rule}" for rule, count in
                                         sorted(rules.items(), key=lambda item: -item[1])) + ".",
        "- Unit rows count standard cells only; the SRAMs have rows of their own below.",
        "- Logic cells are the standard cells other than buffers (``sg13g2_buf_*``), delay cells "
        "(``sg13g2_dlygate*``), ties, antenna diodes, fillers and decaps.",
        "- Fillers are not in final.v: their row counts them in the views' physical netlist "
        f"({context['design']}_phys.v), whose other instances are those of final.v.",
        "",
    ]
    header = ["Row", "Base cells", "Base area (um2)", "Flight cells", "Flight area (um2)", "Flight - base (cells)"]
    lines += list_table(header, rows + totals)
    differing = sorted(cell for cell, (area, _) in context["cells"].items() if cell in context["cell_lefs"]
                       and abs(area - context["cell_lefs"][cell].size[0] * context["cell_lefs"][cell].size[1]) > 1e-3
                       and any(netlist.instances[name][0] == cell for netlist in context["netlist"].values()
                               for name in netlist.instances))
    lines += [
        "Sign-off counts the same netlists: "
        + "; ".join(f"{revision} {number(signoff[revision].figure('placed_cells'))} placed cells of "
                    f"{number(signoff[revision].figure('cell_area_um2'))} um2 and "
                    f"{number(signoff[revision].figure('logic_cells'))} logic cells"
                    for revision in REVISIONS) + " (figures placed_cells, cell_area_um2 and logic_cells). "
        "The cells' LEF sizes give "
        + "; ".join(f"{revision} {number(counts[revision]['lef_area'])} um2 "
                    + ("(sign-off's figure)" if abs(counts[revision]["lef_area"]
                                                    - signoff[revision].figure("cell_area_um2")) < 1.0
                       else "(not sign-off's figure)")
                    for revision in REVISIONS)
        + " for the standard cells above"
        + (": the slow Liberty's area differs from the LEF size for "
           + ", ".join(f"``{cell}`` ({context['cells'][cell][0]:g} against "
                       f"{context['cell_lefs'][cell].size[0] * context['cell_lefs'][cell].size[1]:.4f} um2)"
                       for cell in differing) + "." if differing else ", as the Liberty does."),
        "",
    ]
    return lines


# SIGN-OFF

def section_signoff(context):
    reports = context["signoff"]
    modes = [mode.name for mode in context["modes"]]
    corners = context["corners"]
    lines = heading("Sign-off figures")
    lines += [
        "From each revision's sign-off report (report.json of build/signoff/NAME, read key by key). Slack is "
        "the worst of each mode at each corner, with the sign-off's derates, uncertainty and extraction "
        "(slow with max RC, fast with min RC, typical with nominal RC). Power is the total over the bench "
        "workload's activity at the corner named; the clock tree's share is the clock group of the power "
        "report (the clock network's cells) over the total.",
        "",
    ]
    rows = []

    def row(label, values):
        rows.append([label] + values)

    per = {}
    for revision in REVISIONS:
        report = reports[revision]
        counts, failed = report.statuses()
        workload, mode, corner = report.power_run()
        total = report.figure("power_mw")
        clock = report.figure("clock_power_mw")
        per[revision] = {
            "verdict": str(report.data["verdict"]),
            "checks": ", ".join(f"{count} {status}" for status, count in sorted(counts.items())),
            "failed": ", ".join(failed) if failed else "none",
            "not_run": ", ".join(report.data["not_run"]) if report.data["not_run"] else "none",
            "setup": f"{min(report.figure(f'setup_slack_{m}_{c}_ns') for m in modes for c in corners):+.3f} ns",
            "hold": f"{min(report.figure(f'hold_slack_{m}_{c}_ns') for m in modes for c in corners):+.3f} ns",
            "power": f"{total:.2f} mW ({workload}, mode {mode}, {corner})",
            "clock": f"{clock:.2f} mW, {100.0 * clock / total:.1f}%",
            "split": f"{report.figure('internal_power_mw'):.2f} / {report.figure('switching_power_mw'):.2f} / "
                     f"{report.figure('leakage_power_mw'):.3f} mW",
            "macro": f"{report.figure('macro_power_mw'):.2f} mW",
            "ir": "; ".join(f"{rail} {pct:.3f}% ({mv:.3f} mV, limit {limit:g}%)"
                            for rail, (pct, mv, limit) in sorted(report.ir_drop().items())),
            "util": f"{report.figure('utilisation_pct'):.1f}%",
            "die": f"{number(report.figure('die_width_um'), 2)} x {number(report.figure('die_height_um'), 2)} um",
            "core": f"{number(report.figure('core_width_um'), 2)} x {number(report.figure('core_height_um'), 2)} um",
            "cells": f"{number(report.figure('placed_cells'))} cells, {number(report.figure('cell_area_um2'))} um2",
            "macros": f"{number(report.figure('macro_area_um2'))} um2",
            "wire": f"{number(report.figure('wire_length_um') / 1000.0, 1)} mm",
            "drc": number(report.figure("drc_violations")),
            "registers": number(report.figure("registers")),
            "bench": f"admission every {ns(report.figure('bench_admit_interval'))}, completion every "
                     f"{ns(report.figure('bench_cpl_interval'))}, correction to selection in "
                     f"{ns(report.figure('bench_correction_cycles'))} clk_core cycles",
            "periods": ", ".join(f"{clock_name} {ns(report.figure(f'period_{clock_name}_ns'))} ns"
                                 for clock_name in sorted(context["modes"][0].clocks)),
        }
    for label, key in (("verdict", "verdict"), ("checks by status", "checks"), ("failed checks", "failed"),
                       ("checks not run", "not_run"), ("signed-off periods", "periods"),
                       ("worst setup slack, all modes and corners", "setup"),
                       ("worst hold slack, all modes and corners", "hold"),
                       ("power, total at the bench workload", "power"), ("clock tree's power and share", "clock"),
                       ("internal / switching / leakage power", "split"), ("SRAM macros' power", "macro"),
                       ("static IR drop per rail, worst point", "ir"), ("utilisation (cells and macros over the core)", "util"),
                       ("die", "die"), ("core", "core"), ("standard cells", "cells"), ("SRAM macro area", "macros"),
                       ("registers", "registers"), ("routed wire length", "wire"), ("DRC violations", "drc"),
                       ("bench workload throughput and latency", "bench")):
        row(label, [per[revision][key] for revision in REVISIONS])
    lines += list_table(["Figure", "Base", "Flight"], rows)

    rows = []
    for mode in modes:
        for corner in corners:
            rows.append([mode, corner] + [f"{reports[revision].figure(f'{side}_slack_{mode}_{corner}_ns'):+.3f}"
                                          for revision in REVISIONS for side in ("setup", "hold")])
    lines += ["Worst slack per mode and corner, in ns (figures setup_slack_MODE_CORNER_ns and hold_slack_MODE_CORNER_ns):", ""]
    lines += list_table(["Mode", "Corner", "Base setup", "Base hold", "Flight setup", "Flight hold"], rows)
    return lines


# FLIGHT CHANGES

def section_flight(context):
    path = os.path.join(context["flight"], "reports", "flight_targets.rpt")
    targets = reports_read.flight_targets(path)
    base_instances = len(context["netlist"]["base"].instances)
    flight_instances = len(context["netlist"]["flight"].instances)
    need(targets["base"] == base_instances, f"{path}: counts {targets['base']} base instances, the base's "
         f"final.v holds {base_instances}: the report is not of this build")
    need(base_instances + targets["added"] - targets["removed"] == flight_instances,
         f"{path}: {targets['added']} added and {targets['removed']} removed do not lead from {base_instances} "
         f"to the flight's {flight_instances} instances: the report is not of this build")
    lines = heading("Flight changes")
    lines += [
        "The flight ECO against the base, from the ECO's own target check (eco/flight/targets.py, "
        "reports/flight_targets.rpt of the flight build folder), which compares every instance of the two "
        "final databases but the fillers. Its counts agree with the two final netlists above.",
        "",
    ]
    status = targets["status"]
    rows = [
        ["added instances", number(targets["added"]), "", status["changed"]],
        ["resized instances", number(targets["resized"]), "", status["changed"]],
        ["added and resized, of the base's instances",
         f"{targets['changed_pct']:.2f}% of {number(targets['base'])}", f"under {targets['changed_limit']:g}%", status["changed"]],
        ["removed instances", number(targets["removed"]), "none", status["removed"]],
        ["moved instances", number(targets["moved"]), "", status["moved"]],
        ["farthest move", f"{targets['farthest']:.2f} um", f"at most {targets['move_limit']:g} um", status["moved"]],
        ["macros moved", number(targets["macros_moved"]), "none", status["macros"]],
        ["hold-buffer area", f"{number(targets['hold_um2'])} um2 of {number(targets['standard_um2'])} um2: "
                             f"{targets['hold_pct']:.2f}%", f"under {targets['hold_limit']:g}%", status["hold_area"]],
    ]
    rows = [[cell if cell else "no limit of its own" for cell in row] for row in rows]
    lines += list_table(["Figure", "Value", "Target", "Check"], rows)
    lines += [f"The check's verdict: {targets['verdict']}.", ""]
    return lines


# DELIVERABLES

def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def committed_views(context):
    """{(revision, file name): 'same' | 'differs'}: each committed view against the build's views stage."""
    found = {}
    for revision, folder in (("base", context["flow"]), ("flight", context["flight"])):
        committed = sorted(glob.glob(os.path.join(context["views"], revision, "*")))
        need(committed, f"views: nothing in {os.path.join(context['views'], revision)}")
        for path in committed:
            name = os.path.basename(path)
            built = os.path.join(folder, "views", name)
            need(os.path.isfile(built), f"views: {path} is committed, and the build has no {built}")
            found[revision, name] = "same" if sha256(path) == sha256(built) else "differs"
    return found


def deliverables(folder, design):
    """Each revision's hand-off files: the final stage's and the views stage's (Makefile 'final' and 'views')."""
    views = os.path.join(folder, "views")
    names = [
        ("final.gds", "GDS"),
        ("final.odb", "OpenROAD database"),
        ("final.def", "DEF"),
        ("final.v", "gate netlist without fillers"),
        ("final_pwr.v", "gate netlist with supply connections, without fillers"),
        ("final_slow.spef", "SPEF, max RC (slow corner)"),
        ("final.spef", "SPEF, nominal RC (typical corner)"),
        ("final_fast.spef", "SPEF, min RC (fast corner)"),
        (f"views/{design}.v", "logical netlist without physical cells"),
        (f"views/{design}_phys.v", "physical netlist with fillers, antenna diodes and supplies"),
        (f"views/{design}.lef", "abstract LEF"),
    ]
    names += [(f"views/{os.path.basename(path)}", "Liberty timing model")
              for path in sorted(glob.glob(os.path.join(views, f"{design}_*.lib")))]
    names += [(f"views/{os.path.basename(path)}", "SDC, self-contained")
              for path in sorted(glob.glob(os.path.join(views, f"{design}_*.sdc")))]
    need(any(name.endswith(".lib") for name, _ in names), f"{views}: no Liberty view")
    found = []
    for name, what in names:
        path = os.path.join(folder, name)
        need(os.path.isfile(path), f"deliverables: {path} ({what}) is missing")
        need(os.path.getsize(path) > 0, f"deliverables: {path} ({what}) is empty")
        found.append((path, what))
    return found


def section_deliverables(context):
    build = os.path.dirname(os.path.abspath(context["flow"]))
    lines = heading("Deliverables")
    lines += [
        "The files of each revision as the final and views stages write them, with the path relative to the "
        "build folder and the sha256 of the content.",
        "",
    ]
    views = context["committed"]
    differing = [f"{os.path.join(context['views'], revision, name)}" for (revision, name), state in sorted(views.items())
                 if state == "differs"]
    lines += [
        f"The last column compares each view with its committed copy in {context['views']}/REVISION/: "
        + ("every committed view is the same file as the build's." if not differing else
           f"{len(differing)} committed {'view differs' if len(differing) == 1 else 'views differ'} from the "
           f"build's ({', '.join(differing)}), so the tables "
           f"that read them give the committed views' figures, not this build's."),
        "",
    ]
    rows = []
    for revision, folder in (("base", context["flow"]), ("flight", context["flight"])):
        for path, what in deliverables(folder, context["design"]):
            name = os.path.basename(path)
            state = views.get((revision, name), "not committed") if os.path.basename(os.path.dirname(path)) == "views" \
                else "not committed"
            rows.append([revision, f"``{os.path.relpath(os.path.abspath(path), build)}``", what,
                         number(os.path.getsize(path) / 1e6, 1), f"``{sha256(path)}``", state])
    lines += list_table(["Revision", "File", "Content", "Size (MB)", "sha256", "Committed copy"], rows)
    return lines


# OUTPUT

def main():
    args = arguments()
    try:
        context = {"flow": args.flow, "flight": args.flight, "views": args.views, "design": args.design}
        for folder in (args.flow, args.flight, args.signoff, args.views, args.sdc):
            need(os.path.isdir(folder), f"input folder {folder} is missing")
        cells = liberty_read.cells(environment("LIB_SLOW"))
        macros = {}
        for path in environment("MACRO_LEFS").split():
            macros.update(lef_read.read(path))
        context.update(cells=cells, macros=macros, units=unit_names(args.flow),
                       cell_lefs=lef_read.read(environment("SC_LEF")))
        context["corners"] = view_corners(args.views, args.design)
        context["lef"] = {revision: lef_read.block(os.path.join(args.views, revision, f"{args.design}.lef"), args.design)
                          for revision in REVISIONS}
        ports = {name: pin.direction for name, pin in context["lef"]["base"].pins.items()
                 if pin.use in ("SIGNAL", "CLOCK")}
        context["modes"] = [sdc_read.read_mode(args.sdc, mode, ports) for mode in args.modes.split()]
        need(context["modes"], "no mode given")
        need(os.path.isdir(args.flight_sdc), f"input folder {args.flight_sdc} is missing")
        context["flight_modes"] = [sdc_read.read_mode(args.sdc, mode, ports, args.flight_sdc) for mode in args.modes.split()]
        context["netlist"] = {"base": netlist_read.read(os.path.join(args.flow, "final.v")),
                              "flight": netlist_read.read(os.path.join(args.flight, "final.v"))}
        context["signoff"] = {"base": signoff_read.Report(os.path.join(args.signoff, args.design, "report.json")),
                              "flight": signoff_read.Report(os.path.join(args.signoff, f"{args.design}_flight", "report.json"))}

        command = " ".join(shlex.quote(word) for word in [os.path.relpath(sys.argv[0])] + sys.argv[1:])
        lines = [f'.. Generated by the command "python3 {command}" from run {args.run}; do not edit: rerun the command.', ""]
        lines += [f"Figures of run {args.run}, both revisions.", ""]
        context["committed"] = committed_views(context)
        lines += section_pins(context)
        lines += section_clocks(context)
        lines += section_scan(context)
        lines += section_size(context)
        lines += section_signoff(context)
        lines += section_flight(context)
        lines += section_deliverables(context)
    except Missing as error:
        print(f"handoff_tables: {error}", file=sys.stderr)
        return 1
    text = "\n".join(lines).rstrip("\n") + "\n"
    temporary = args.out + ".tmp"
    with open(temporary, "w", encoding="utf-8") as out:
        out.write(text)
    os.replace(temporary, args.out)
    print(f"handoff_tables: wrote {args.out} from run {args.run}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
