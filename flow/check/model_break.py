"""A copy of a Liberty timing model with one arc's values moved, for model-check-broken.

Every value of the one timing group of PIN with TIMING_TYPE, or of its one
table TABLE (rise_constraint, cell_fall, ...) alone, is moved by SHIFT ns; a
pin with no such group, or with more than one, is an error.
"""

import argparse
import re
import sys

VALUES = re.compile(r'values\("([^"]*)"\)')


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--model", required=True)
    parser.add_argument("--pin", required=True)
    parser.add_argument("--timing-type", required=True)
    parser.add_argument("--shift", type=float, required=True, help="ns added to every value of the arc")
    parser.add_argument("--table", help="move this table of the arc alone")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = open(args.model).read().split("\n")
    opening = f'pin("{args.pin}") {{'
    starts = [i for i, line in enumerate(lines) if line.strip() == opening]
    if len(starts) != 1:
        sys.exit(f"model_break: {len(starts)} pins {args.pin} in {args.model}")
    # The pin's group ends where the braces opened at its line close.
    depth, groups, timing_start = 0, [], None
    for i in range(starts[0], len(lines)):
        line = lines[i].strip()
        if line.startswith("timing()"):
            timing_start = i
        depth += line.count("{") - line.count("}")
        if timing_start is not None and depth == 1:
            groups.append((timing_start, i))
            timing_start = None
        if depth == 0:
            break
    chosen = [(a, b) for a, b in groups
              if any(lines[j].strip() == f"timing_type : {args.timing_type};" for j in range(a, b + 1))]
    if len(chosen) != 1:
        sys.exit(f"model_break: {len(chosen)} {args.timing_type} arcs on {args.pin}")
    moved, table = 0, None
    for j in range(chosen[0][0], chosen[0][1] + 1):
        if lines[j].strip().endswith("{") and not lines[j].strip().startswith("timing()"):
            table = lines[j].strip().split("(")[0]
        if args.table and table != args.table:
            continue
        def shift(match):
            values = [f"{float(v) + args.shift:.5f}" for v in match.group(1).split(",")]
            return 'values("' + ",".join(values) + '")'
        lines[j], count = VALUES.subn(shift, lines[j])
        moved += count
    if not moved:
        sys.exit(f"model_break: the {args.timing_type} arc of {args.pin} has no values")
    with open(args.out, "w") as out:
        out.write("\n".join(lines))
    print(f"model_break: {args.timing_type} of {args.pin} moved by {args.shift} ns in {moved} tables: {args.out}")


if __name__ == "__main__":
    main()
