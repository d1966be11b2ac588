"""Static drop map of one supply net from sign-off's per-instance voltages.

    drop_map.py VOLTAGE_CSV SUPPLY_V OUT.pgm

Each pixel is the worst drop of the instances in a 10 um square, on a grey
scale from no drop (black) to the worst drop (white); the worst drop and its
place go to stdout. Convert the PGM to PNG with ImageMagick.
"""

import csv
import sys

CELL_UM = 10.0


def main(voltage_csv, supply_v, out_pgm):
    supply = float(supply_v)
    drops = {}
    worst = (0.0, 0.0, 0.0)
    with open(voltage_csv) as data:
        rows = csv.DictReader(data)
        for row in rows:
            x = float(row["X location"])
            y = float(row["Y location"])
            volts = float(row["Voltage"])
            drop = supply - volts if supply > 0 else volts
            key = (int(x // CELL_UM), int(y // CELL_UM))
            drops[key] = max(drops.get(key, 0.0), drop)
            if drop > worst[0]:
                worst = (drop, x, y)
    if not drops:
        raise SystemExit(f"drop_map: no voltages in {voltage_csv}")
    width = max(key[0] for key in drops) + 1
    height = max(key[1] for key in drops) + 1
    scale = worst[0] if worst[0] > 0 else 1.0
    with open(out_pgm, "w") as image:
        image.write(f"P2\n{width} {height}\n255\n")
        for row in range(height - 1, -1, -1):
            image.write(" ".join(str(int(255 * drops.get((column, row), 0.0) / scale))
                                 for column in range(width)) + "\n")
    reference = supply if supply > 0 else 1.2
    print(f"worst drop {1000 * worst[0]:.3f} mV ({100 * worst[0] / reference:.3f}% of {reference} V) "
          f"at ({worst[1]:.1f}, {worst[2]:.1f}) um; {CELL_UM:.0f} um pixels, white = worst")


if __name__ == "__main__":
    main(*sys.argv[1:])
