"""Cell count by RTL unit, from the stat -json of the mapped modules before flattening."""

import collections
import json
import re
import sys

FLOP = re.compile(r"^sg13g2_s?df")
MACRO = re.compile(r"^RM_IHPSG13_")


def main(stat_json, report):
    modules = json.load(open(stat_json))["modules"]
    units = collections.defaultdict(lambda: {"instances": 0, "cells": 0, "flops": 0, "area": 0.0})
    macros = collections.Counter()
    for name, stat in modules.items():
        # read_slang names each instance's module MODULE$PATH.
        unit = name.lstrip("\\").split("$")[0]
        row = units[unit]
        row["instances"] += 1
        # stat's area includes the submodules: take theirs off.
        children = sum(modules["\\" + cell]["area"] * count for cell, count in stat["num_cells_by_type"].items()
                       if "\\" + cell in modules)
        row["area"] += stat["area"] - children
        for cell, count in stat["num_cells_by_type"].items():
            if MACRO.match(cell):
                macros[cell] += count
            elif cell.startswith("sg13g2_"):
                row["cells"] += count
                row["flops"] += count if FLOP.match(cell) else 0
    total = {key: sum(row[key] for row in units.values()) for key in ("cells", "flops", "area")}
    with open(report, "w") as out:
        out.write("Standard cells by RTL unit, own logic without submodules, as mapped at slow_1p08V_125C\n")
        out.write("before flattening; tie cells, scan and repair come later.\n\n")
        out.write(f"{'unit':<28}{'instances':>10}{'cells':>10}{'flops':>10}{'area_um2':>12}{'share':>8}\n")
        for unit, row in sorted(units.items(), key=lambda item: -item[1]["area"]):
            share = 100.0 * row["area"] / total["area"] if total["area"] else 0.0
            out.write(f"{unit:<28}{row['instances']:>10}{row['cells']:>10}{row['flops']:>10}"
                      f"{row['area']:>12.0f}{share:>7.1f}%\n")
        out.write(f"{'total':<28}{'':>10}{total['cells']:>10}{total['flops']:>10}{total['area']:>12.0f}\n\n")
        for cell, count in sorted(macros.items()):
            out.write(f"macro {cell}: {count}\n")


if __name__ == "__main__":
    main(*sys.argv[1:])
