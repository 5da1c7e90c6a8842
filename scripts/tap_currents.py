#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# tap_currents.py : current through each supply tap of the pool
# -----------------------------------------------------------------------------

import argparse
import csv
import pathlib
import sys

TAP_HALF_WIDTH = 9.0
TAP_LAYER = "TopMetal2"


def read_taps(path):
    taps = []
    for line in pathlib.Path(path).read_text().splitlines():
        net, x, y = line.strip().split(",")
        taps.append((net, float(x), float(y)))
    return taps


def inside(layer, x, y, tap):
    return (layer == TAP_LAYER and abs(x - tap[0]) <= TAP_HALF_WIDTH + 1e-6
            and abs(y - tap[1]) <= TAP_HALF_WIDTH + 1e-6)


# The current of a tap is the sum over the grid segments that leave its
# shape, since the solver feeds the net at the tap shapes only.
def tap_currents(current_csv, taps):
    totals = {tap: 0.0 for tap in taps}
    with open(current_csv) as channel:
        rows = csv.reader(channel)
        next(rows)
        for layer0, x0, y0, layer1, x1, y1, amperes in rows:
            x0, y0, x1, y1, amperes = float(x0), float(y0), float(x1), float(y1), float(amperes)
            for tap in taps:
                if inside(layer0, x0, y0, tap) != inside(layer1, x1, y1, tap):
                    totals[tap] += amperes
    return totals


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ir", required=True, help="folder of the IR dump, NET.current.csv for each rail")
    parser.add_argument("--taps", required=True, help="taps.csv of the pool's grid stage")
    parser.add_argument("--scale", type=float, default=1.25, help="load factor of the second column")
    arguments = parser.parse_args()

    taps = read_taps(arguments.taps)
    failed = False
    print(f"{'rail':4} {'x (um)':>9} {'y (um)':>9} {'1.0 x (mA)':>11} {arguments.scale:>6.2f} x (mA)")
    for rail in ("VDD", "VSS"):
        path = pathlib.Path(arguments.ir) / f"{rail}.current.csv"
        if not path.exists():
            print(f"tap_currents: {path} does not exist")
            failed = True
            continue
        rail_taps = [(x, y) for net, x, y in taps if net == rail]
        if not rail_taps:
            print(f"tap_currents: no {rail} tap in {arguments.taps}")
            failed = True
            continue
        totals = tap_currents(path, rail_taps)
        for (x, y), amperes in totals.items():
            print(f"{rail:4} {x:9.2f} {y:9.2f} {1000 * amperes:11.2f} {1000 * amperes * arguments.scale:11.2f}")
        total = sum(totals.values())
        print(f"{rail:4} {'all':>9} {'':>9} {1000 * total:11.2f} {1000 * total * arguments.scale:11.2f}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
