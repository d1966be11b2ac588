import argparse
import math
import sys

import odb

ADDED_RESIZED_PCT = 3.0
MAX_MOVE_UM = 20.0
HOLD_AREA_PCT = 8.0


def cells(path):
    """Each placed instance but fill: name -> (master, x, y, is macro, area)."""
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    per_micron = block.getDbUnitsPerMicron()
    table = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName().startswith("sg13g2_fill_"):
            continue
        x, y = inst.getLocation()
        area = master.getWidth() * master.getHeight() / per_micron**2
        table[inst.getName()] = (master.getName(), x / per_micron, y / per_micron, master.isBlock(), area)
    if not table:
        sys.exit(f"targets: no instance in {path}")
    return table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--move-one", type=float, default=0.0,
                        help="move one unchanged standard cell of the ECO by this many um first (broken copy)")
    parser.add_argument("--expect-fail", default="",
                        help="pass only if this target fails and every other passes")
    args = parser.parse_args()

    base = cells(args.base)
    eco = cells(args.eco)

    # BROKEN COPY
    if args.move_one:
        for name, (master, x, y, macro, area) in sorted(eco.items()):
            if not macro and base.get(name) == (master, x, y, macro, area):
                eco[name] = (master, x + args.move_one, y, macro, area)
                break

    # COUNTS
    added = sorted(set(eco) - set(base))
    removed = sorted(set(base) - set(eco))
    resized = sorted(name for name in set(base) & set(eco) if base[name][0] != eco[name][0])
    moves = {}
    for name in set(base) & set(eco):
        distance = math.hypot(eco[name][1] - base[name][1], eco[name][2] - base[name][2])
        if distance > 0:
            moves[name] = distance
    macros_moved = sorted(name for name in moves if base[name][3])
    worst_move = max(moves.values(), default=0.0)
    changed_pct = 100.0 * (len(added) + len(resized)) / len(base)

    # HOLD BUFFERS
    # The resizer names every hold buffer it adds holdN, in the base's
    # repair and in the ECO's.
    standard_area = sum(area for _, _, _, macro, area in eco.values() if not macro)
    hold_area = sum(area for name, (_, _, _, macro, area) in eco.items() if name.startswith("hold") and not macro)
    hold_pct = 100.0 * hold_area / standard_area

    results = [
        ("changed", changed_pct < ADDED_RESIZED_PCT,
         f"{len(added)} added and {len(resized)} resized of {len(base)} base instances: {changed_pct:.2f}% (under {ADDED_RESIZED_PCT}%)"),
        ("removed", not removed, f"{len(removed)} base instances removed (none allowed)"),
        ("moved", worst_move <= MAX_MOVE_UM,
         f"{len(moves)} base instances moved, farthest {worst_move:.2f} um (at most {MAX_MOVE_UM} um)"),
        ("macros", not macros_moved, f"{len(macros_moved)} macros moved (none allowed)"),
        ("hold_area", hold_pct < HOLD_AREA_PCT,
         f"hold buffers {hold_area:.0f} um2 of {standard_area:.0f} um2 standard-cell area: {hold_pct:.2f}% (under {HOLD_AREA_PCT}%)"),
    ]

    lines = [f"Flight ECO targets: {args.eco} against {args.base}"]
    if args.move_one:
        lines.append(f"Broken copy: one unchanged cell moved {args.move_one} um before the comparison")
    for key, passed, text in results:
        lines.append(f"{'PASS' if passed else 'FAIL'} {key}: {text}")
    lines.append(f"added: {len(added)}, resized: {len(resized)}, moved: {len(moves)}, removed: {len(removed)}")
    for name in sorted(moves, key=moves.get, reverse=True)[:10]:
        lines.append(f"  moved {moves[name]:7.2f} um  {name}")
    failed = [key for key, passed, _ in results if not passed]
    if args.expect_fail:
        verdict = failed == [args.expect_fail]
        lines.append(f"{'PASS' if verdict else 'FAIL'}: expected only '{args.expect_fail}' to fail; failed: {failed or 'none'}")
    else:
        verdict = not failed
        lines.append("PASS" if verdict else f"FAIL: {' '.join(failed)}")
    text = "\n".join(lines) + "\n"
    with open(args.report, "w") as report:
        report.write(text)
    print(text, end="")
    sys.exit(0 if verdict else 1)


main()
