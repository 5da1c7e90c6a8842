#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# ir_drop_map.py : IR drop maps from sign-off voltage dumps
# -----------------------------------------------------------------------------

import argparse
import csv
import math
import re
import sys

import matplotlib

matplotlib.use("Agg")
import matplotlib.pyplot as plt  # noqa: E402
import numpy as np  # noqa: E402
from matplotlib.patches import Rectangle  # noqa: E402

from def_header import read_header  # noqa: E402

SUPPLY = 1.08
RAILS = ("VDD", "VSS")


# =============================================================================
# Inputs
# =============================================================================

def read_dump(path, rail):
    """Each supply pin of the dump as (instance, x, y, drop in V)."""
    pins = []
    with open(path, newline="") as table:
        rows = csv.reader(table)
        header = next(rows)
        if header[:2] != ["Instance", "Terminal"] or header[-1] != "Voltage":
            sys.exit(f"ir_drop_map: {path} is not a voltage dump")
        for row in rows:
            volts = float(row[-1])
            drop = SUPPLY - volts if rail == "VDD" else volts
            pins.append((row[0].replace("\\", ""), float(row[-3]), float(row[-2]), drop))
    if not pins:
        sys.exit(f"ir_drop_map: {path} holds no pins")
    return pins


def read_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path, sizes):
    """Die size and the placed blocks of the DEF, in microns."""
    units, die = read_header(path, "ir_drop_map")
    blocks = []
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(path) as text:
        for line in text:
            match = component.match(line)
            if match and match.group(2) in sizes:
                name, master, x, y, orient = match.groups()
                width, height = sizes[master]
                if orient in ("E", "W", "FE", "FW"):
                    width, height = height, width
                blocks.append((name, master, float(x) / units, float(y) / units, width, height))
            if line.startswith("END COMPONENTS"):
                break
    return die, blocks


# =============================================================================
# Figures
# =============================================================================

def worst_bins(pins, die, step):
    columns = math.ceil(die[0] / step)
    rows = math.ceil(die[1] / step)
    grid = np.full((rows, columns), np.nan)
    for _, x, y, drop in pins:
        i = min(rows - 1, max(0, int(y // step)))
        j = min(columns - 1, max(0, int(x // step)))
        if np.isnan(grid[i, j]) or drop > grid[i, j]:
            grid[i, j] = drop
    return grid


def peak(pins):
    """The worst pin, a cell's rather than a filler's where they share a node."""
    return max(pins, key=lambda pin: (pin[3], not pin[0].startswith("FILLER")))


def hot_spots(pins, count, spacing):
    """The worst pins, each at least the spacing from a worse one."""
    found = []
    for pin in sorted(pins, key=lambda pin: (-pin[3], pin[0].startswith("FILLER"))):
        if all(math.hypot(pin[1] - other[1], pin[2] - other[2]) >= spacing for other in found):
            found.append(pin)
            if len(found) == count:
                break
    return found


def block_drops(pins, blocks):
    """Worst and mean drop over the pins that lie inside each block."""
    drops = {}
    for name, _, x, y, width, height in blocks:
        inside = [pin[3] for pin in pins if pin[0].startswith(name)
                  or (x <= pin[1] <= x + width and y <= pin[2] <= y + height)]
        if inside:
            drops[name] = (max(inside), sum(inside) / len(inside))
    return drops


# =============================================================================
# Drawing
# =============================================================================

def draw(state, maps, die, blocks, args, top_mv):
    figure, axes = plt.subplots(1, 2, figsize=(12.5, 6.6 * die[1] / die[0] + 0.9), constrained_layout=True)
    colours = plt.get_cmap("turbo").copy()
    colours.set_bad("#d9d9d9")
    image = None
    for axis, rail in zip(axes, RAILS):
        pins = maps[rail]
        grid = worst_bins(pins, die, args.bin) * 1000.0 * args.scale
        image = axis.imshow(grid, origin="lower", extent=(0, die[0], 0, die[1]), cmap=colours,
                            vmin=0.0, vmax=top_mv, interpolation="nearest")
        for name, master, x, y, width, height in blocks:
            axis.add_patch(Rectangle((x, y), width, height, fill=False, lw=0.8, ec="white"))
        if args.partition_pins:
            for name, (worst, _) in block_drops(pins, [b for b in blocks if b[1] == args.partition_pins]).items():
                block = next(b for b in blocks if b[0] == name)
                axis.add_patch(Rectangle(block[2:4], block[4], block[5], lw=0.8, ec="white",
                                         fc=colours(min(1.0, worst * 1000.0 * args.scale / top_mv)), alpha=0.55))
                axis.text(block[2] + block[4] / 2, block[3] + block[5] / 2,
                          f"{name}\npins {worst * 1000.0 * args.scale:.2f} mV",
                          ha="center", va="center", fontsize=8, color="black")
        name, x, y, drop = peak(pins)
        axis.plot(x, y, marker="x", markersize=12, mew=2.5, color="magenta")
        axis.annotate(f"peak {drop * 1000.0 * args.scale:.2f} mV\n({x:.0f}, {y:.0f})", (x, y),
                      xytext=(0.5, 0.04), textcoords="axes fraction", ha="center", fontsize=9,
                      color="black", bbox={"fc": "white", "ec": "magenta", "alpha": 0.9},
                      arrowprops={"arrowstyle": "->", "color": "magenta"})
        mean = sum(pin[3] for pin in pins) / len(pins)
        axis.set_title(f"{rail}: peak {drop * 1000.0 * args.scale:.2f} mV, mean {mean * 1000.0 * args.scale:.2f} mV",
                       fontsize=10)
        axis.set_xlabel("x (um)")
        axis.set_ylabel("y (um)")
        axis.set_xlim(0, die[0])
        axis.set_ylim(0, die[1])
    bar = figure.colorbar(image, ax=axes, shrink=0.85, pad=0.01)
    bar.set_label(f"worst drop in {args.bin:g} um bins at {args.scale:g} x virus power (mV)")
    figure.suptitle(f"{args.level}, {state}: limit {args.limit_mv:g} mV a rail at {args.scale:g} x", fontsize=11)
    figure.savefig(args.out.replace("STATE", state), dpi=args.dpi)
    plt.close(figure)


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description="IR drop maps of one level from sign-off's voltage dumps")
    parser.add_argument("--level", required=True)
    parser.add_argument("--state", action="append", required=True, metavar="NAME=IR_DIR",
                        help="a state and the ir folder of its sign-off run; all states share one scale")
    parser.add_argument("--def", dest="def_file", required=True, help="the level's DEF, for its outline and blocks")
    parser.add_argument("--lef", action="append", default=[], help="LEF of the blocks to outline")
    parser.add_argument("--partition-pins", help="master whose pins are drawn as a filled block")
    parser.add_argument("--scale", type=float, default=1.25, help="load factor on the dumps' power")
    parser.add_argument("--limit-mv", type=float, required=True, help="the level's limit at that load")
    parser.add_argument("--range-mv", type=float, help="top of the colour scale; default the worst peak")
    parser.add_argument("--bin", type=float, default=10.0)
    parser.add_argument("--dpi", type=int, default=90)
    parser.add_argument("--spots", type=int, default=4, help="hot spots to list a rail")
    parser.add_argument("--out", required=True, help="picture path, STATE is replaced by the state")
    args = parser.parse_args()

    die, blocks = read_def(args.def_file, read_sizes(args.lef))
    states = []
    for entry in args.state:
        state, directory = entry.split("=", 1)
        states.append((state, {rail: read_dump(f"{directory}/{rail}.voltage.csv", rail) for rail in RAILS}))

    worst = max(peak(pins)[3] for _, maps in states for pins in maps.values())
    top_mv = args.range_mv or math.ceil(worst * 1000.0 * args.scale * 10.0) / 10.0

    print(f"{'level':16} {'state':8} {'rail':4} {'peak mV':>8} {'mean mV':>8} {'peak %':>7}  place")
    for state, maps in states:
        for rail in RAILS:
            pins = maps[rail]
            name, x, y, drop = peak(pins)
            mean = sum(pin[3] for pin in pins) / len(pins)
            print(f"{args.level:16} {state:8} {rail:4} {drop * 1000 * args.scale:8.3f} {mean * 1000 * args.scale:8.3f} "
                  f"{100 * drop * args.scale / SUPPLY:7.3f}  ({x:.1f}, {y:.1f}) {name}")
        for rail in RAILS:
            for name, x, y, drop in hot_spots(maps[rail], args.spots, 150.0):
                print(f"  hot spot {state} {rail} {drop * 1000 * args.scale:6.3f} mV at ({x:7.1f}, {y:7.1f}) {name}")
        draw(state, maps, die, blocks, args, top_mv)
    print(f"colour scale 0 to {top_mv:g} mV")


if __name__ == "__main__":
    main()
