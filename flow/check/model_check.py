"""Liberty timing model against the flat timing of the routed block, one corner.

Compares every arc of the model (flow/final/views.tcl) with the figure that
flow/check/model_flat.tcl measured on the final database at the same corner:
setup and hold of each data input to each clock, clock to output of each
output (the model's one arc against the flat earliest and latest change, at
the mode's output load) and each clock's earliest and latest insertion delay.

Fails when a difference exceeds the tolerance, when an arc is on one side
only, and when either file cannot be read in full.

Tolerance (TOLERANCE_NS, 2 ps): model and flat figures are the same static
timing of the same database, SPEF and mode, under the same boundary
conditions (no input delay, ideal input transition, no derate), so they
differ only by
- clock to output: the model reads its load table (the output driver's own
  load axis, linear between index points) and adds the driver's delay at
  that load to the arrival with the net's own load, where the flat timing
  drives the extracted net with the load at the port. The difference is the
  resistance between driver and port times the load: 0.44 ohm/um over
  200 um into the mode's 20 fF is 1.8 ps;
- the Liberty file's 5 decimals, 0.005 ps;
- the earliest change of an output, for which the model's single arc (the
  latest) stands: where an output has paths of unequal delay, their spread
  shows here in full, and fails.
A model from another corner lies far outside it (on run r14's base, the
fast model differs from the slow flat timing by 98 ps and more on every arc,
the typical by 66 ps and more), as does one written with a driving cell on
the clock port, whose delay (0.15 ns at the slow corner) enters every arc.
"""

import argparse
import os
import sys

import liberty

TOLERANCE_NS = 0.002
KINDS = ["setup", "hold", "clock_to_output max", "clock_to_output min", "insertion min", "insertion max"]
EDGES = {"setup_rising": ("setup", "rise"), "setup_falling": ("setup", "fall"),
         "hold_rising": ("hold", "rise"), "hold_falling": ("hold", "fall"),
         "recovery_rising": ("setup", "rise"), "recovery_falling": ("setup", "fall"),
         "removal_rising": ("hold", "rise"), "removal_falling": ("hold", "fall")}
OUTPUT_EDGES = {"rising_edge": "rise", "falling_edge": "fall"}
TREE = {"min_clock_tree_path": "min", "max_clock_tree_path": "max"}


class CheckError(Exception):
    pass


def interpolate(index, values, x):
    """OpenSTA's one-axis table lookup: linear between points, extended past the ends."""
    if len(index) != len(values) or not index:
        raise CheckError(f"table of {len(index)} index points and {len(values)} values")
    if len(index) == 1:
        return values[0]
    i = 0
    while i < len(index) - 2 and x > index[i + 1]:
        i += 1
    x0, x1, y0, y1 = index[i], index[i + 1], values[i], values[i + 1]
    return y0 + (y1 - y0) * (x - x0) / (x1 - x0)


def scalar(group):
    index = [a for a in group["attrs"] if a.startswith("index_")]
    if index:
        raise CheckError(f"{group['type']} is a table where the model writes a scalar")
    values = liberty.numbers(group["attrs"].get("values", []))
    if len(values) != 1:
        raise CheckError(f"{group['type']} has {len(values)} values, one expected")
    return values[0]


def load_table(group, load, template_axes):
    values = liberty.numbers(group["attrs"].get("values", []))
    index = group["attrs"].get("index_1")
    template = group["args"][0] if group["args"] else ""
    if index is None:
        index = template_axes.get(template, {}).get("index_1")
    variable = template_axes.get(template, {}).get("variable_1")
    if index is None or variable != "total_output_net_capacitance":
        raise CheckError(f"{group['type']} is no table over the output load (template {template})")
    return interpolate(liberty.numbers(index), values, load)


def model_arcs(path, load):
    """{(kind, port, clock, edge, rf): ns} for every timing arc of the model's one cell."""
    with open(path) as handle:
        library = liberty.parse(handle.read())
    templates = {}
    for group in library["groups"]:
        if group["type"] == "lu_table_template":
            templates[group["args"][0]] = {k: (v if k.startswith("index") else v)
                                           for k, v in group["attrs"].items()}
    cells = [g for g in library["groups"] if g["type"] == "cell"]
    if len(cells) != 1:
        raise CheckError(f"{path}: {len(cells)} cells, one expected")
    arcs = {}
    pins = []
    for group in cells[0]["groups"]:
        if group["type"] == "pin":
            pins.append(group)
        elif group["type"] == "bus":
            pins.extend(g for g in group["groups"] if g["type"] == "pin")
    for pin in pins:
        port = pin["args"][0]
        for timing in (g for g in pin["groups"] if g["type"] == "timing"):
            kind = timing["attrs"].get("timing_type", "combinational")
            clock = timing["attrs"].get("related_pin", port)
            tables = {g["type"]: g for g in timing["groups"]}
            if kind in EDGES:
                check, edge = EDGES[kind]
                for rf in ("rise", "fall"):
                    if f"{rf}_constraint" in tables:
                        arcs[(check, port, clock, edge, rf)] = scalar(tables[f"{rf}_constraint"])
            elif kind in OUTPUT_EDGES:
                for rf in ("rise", "fall"):
                    if f"cell_{rf}" not in tables:
                        raise CheckError(f"{port}: {kind} arc from {clock} without cell_{rf}")
                    arcs[("clock_to_output", port, clock, OUTPUT_EDGES[kind], rf)] = \
                        load_table(tables[f"cell_{rf}"], load, templates)
            elif kind in TREE:
                for rf in ("rise", "fall"):
                    if f"cell_{rf}" in tables:
                        arcs[("insertion " + TREE[kind], port, port, rf, "-")] = scalar(tables[f"cell_{rf}"])
            else:
                # Combinational or any other arc: the flat side measures none, so it
                # counts as missing there.
                arcs[(kind, port, clock, "-", "-")] = None
    return arcs


def flat_figures(path):
    """The load and {(kind, port, clock, edge, rf): ns} of model_flat.tcl's file."""
    figures, load, count, ended = {}, None, 0, None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            try:
                if words[0] in ("corner", "sdc"):
                    continue
                if words[0] == "load":
                    load = float(words[1])
                elif words[0] == "end":
                    ended = int(words[1])
                elif words[0] == "insertion" and len(words) == 5:
                    _, clock, edge, side, value = words
                    figures[("insertion " + side, clock, clock, edge, "-")] = float(value)
                    count += 1
                elif words[0] in ("setup", "hold") and len(words) == 6:
                    kind, port, clock, edge, rf, value = words
                    figures[(kind, port, clock, edge, rf)] = float(value)
                    count += 1
                elif words[0] == "clock_to_output" and len(words) == 8:
                    _, port, clock, edge, rf, side, _, value = words
                    figures[("clock_to_output " + side, port, clock, edge, rf)] = float(value)
                    count += 1
                else:
                    raise ValueError
            except (ValueError, IndexError):
                raise CheckError(f"{path}:{number}: unreadable line: {line.rstrip()}")
    if ended is None or ended != count:
        raise CheckError(f"{path}: {count} figures and end line {ended}: the file is cut short")
    if load is None:
        raise CheckError(f"{path}: no load line")
    return load, figures


def compare(model, flat):
    """Rows (kind, arc, model, flat, difference) and the arcs on one side only."""
    rows, model_only = [], []
    used = set()
    for key, value in sorted(model.items()):
        kind, port, clock, edge, rf = key
        if kind == "clock_to_output":
            flat_keys = [("clock_to_output max",) + key[1:], ("clock_to_output min",) + key[1:]]
        else:
            flat_keys = [key]
        arc = f"{port} {clock} {edge} {rf}"
        for flat_key in flat_keys:
            if value is None or flat_key not in flat:
                model_only.append(f"{flat_key[0]} {arc}")
                continue
            used.add(flat_key)
            rows.append((flat_key[0], arc, value, flat[flat_key], value - flat[flat_key]))
    flat_only = [f"{k[0]} {k[1]} {k[2]} {k[3]} {k[4]}" for k in sorted(flat) if k not in used]
    return rows, model_only, flat_only


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--model", required=True, help="Liberty timing model of one corner")
    parser.add_argument("--flat", required=True, help="flat figures of the same corner (model_flat.tcl)")
    parser.add_argument("--report", required=True)
    parser.add_argument("--expect-fail", metavar="ARC",
                        help="pass only if the check fails, and on this arc alone ('KIND PORT')")
    args = parser.parse_args()

    lines = []
    failures = []
    try:
        load, flat = flat_figures(args.flat)
        model = model_arcs(args.model, load)
        rows, model_only, flat_only = compare(model, flat)
    except (OSError, liberty.LibertyError, CheckError) as error:
        lines.append(f"MODEL CHECK ERROR {error}")
        rows, model_only, flat_only, load = [], [], [], None
        failures.append("unread")

    if rows:
        lines.append(f"Liberty model {args.model}")
        lines.append(f"against the flat timing in {args.flat}, output load {load} pF")
        lines.append(f"Tolerance {TOLERANCE_NS * 1000:.0f} ps: the output wire's resistance into the load, "
                     "which the model's load table leaves out, and 5-decimal rounding.")
        lines.append("")
        lines.append(f"{'kind':22} {'arc (port clock edge data/output)':44} {'model':>9} {'flat':>9} {'diff':>8}")
        for kind, arc, value, figure, diff in rows:
            mark = "  FAIL" if abs(diff) > TOLERANCE_NS else ""
            lines.append(f"{kind:22} {arc:44} {value:9.5f} {figure:9.5f} {diff * 1000:7.2f}p{mark}")
            if mark:
                failures.append(f"{kind} {arc.split()[0]}")
    for arc in model_only:
        lines.append(f"MISSING in the flat timing: {arc}")
        failures.append(f"missing {arc.split()[1]}")
    for arc in flat_only:
        lines.append(f"MISSING in the model: {arc}")
        failures.append(f"missing {arc.split()[2]}")

    lines.append("")
    lines.append(f"{'kind':22} {'arcs':>5} {'largest diff':>13}  arc")
    for kind in KINDS:
        of_kind = [r for r in rows if r[0] == kind]
        if not of_kind:
            lines.append(f"{kind:22} {0:5}  {'-':>12}")
            if "unread" not in failures:
                failures.append(f"none {kind}")
            continue
        worst = max(of_kind, key=lambda r: abs(r[4]))
        lines.append(f"{kind:22} {len(of_kind):5} {worst[4] * 1000:11.2f} ps  {worst[1]}")
    verdict = "PASS" if not failures else "FAIL"
    lines.append(f"MODEL CHECK {verdict} {os.path.basename(args.model)}: {len(rows)} arcs compared, {len(model_only)} only in the model, "
                 f"{len(flat_only)} only in the flat timing, tolerance {TOLERANCE_NS * 1000:.0f} ps")

    if args.expect_fail:
        caught = sorted(set(failures))
        if caught == [args.expect_fail]:
            lines.append(f"BROKEN MODEL CAUGHT: the check fails on {args.expect_fail} alone, as planted")
            code = 0
        else:
            lines.append(f"BROKEN MODEL NOT CAUGHT AS PLANTED: failures {caught}, expected ['{args.expect_fail}']")
            code = 1
    else:
        code = 0 if verdict == "PASS" else 1

    text = "\n".join(lines) + "\n"
    with open(args.report, "w") as handle:
        handle.write(text)
    sys.stdout.write(text)
    return code


if __name__ == "__main__":
    sys.exit(main())
