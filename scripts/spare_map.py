#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# spare_map.py : picture of a level's spare-cell groups
# -----------------------------------------------------------------------------

import argparse
import csv
import sys

import matplotlib

matplotlib.use("Agg")
import matplotlib.pyplot as plt  # noqa: E402
from matplotlib.patches import Circle, Rectangle  # noqa: E402

from ir_drop_map import read_def, read_sizes  # noqa: E402


def read_groups(path):
    """Centre of each group's cells, in um, from a spare list."""
    cells = {}
    with open(path) as handle:
        rows = csv.reader(line for line in handle if not line.startswith("#"))
        header = next(rows, None)
        if header != ["group", "instance", "master", "x_um", "y_um", "orientation"]:
            sys.exit(f"spare_map: {path} has no spare list header")
        for group, _instance, _master, x, y, _orientation in rows:
            cells.setdefault(group, []).append((float(x), float(y)))
    if not cells:
        sys.exit(f"spare_map: {path} lists no spare cell")
    return {group: (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
            for group, points in cells.items()}


def main():
    parser = argparse.ArgumentParser(description="picture of a level's spare-cell groups")
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEF of the blocks to outline")
    parser.add_argument("--spares", required=True, help="the level's spare list")
    parser.add_argument("--reach", type=float, default=100.0, help="radius drawn round each group, um")
    parser.add_argument("--width", type=float, default=6.0, help="picture width, inches")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    die, blocks = read_def(args.def_file, read_sizes(args.lef))
    groups = read_groups(args.spares)

    height = args.width * die[1] / die[0]
    figure, axes = plt.subplots(figsize=(args.width, height))
    axes.add_patch(Rectangle((0, 0), die[0], die[1], fill=False, edgecolor="black"))
    for _name, _master, x, y, width, block_height in blocks:
        axes.add_patch(Rectangle((x, y), width, block_height, facecolor="0.85", edgecolor="0.5"))
    for x, y in groups.values():
        axes.add_patch(Circle((x, y), args.reach, facecolor="tab:red", alpha=0.12, edgecolor="none"))
    axes.plot([x for x, _ in groups.values()], [y for _, y in groups.values()], "o", color="tab:red",
              markersize=3)
    axes.set_xlim(0, die[0])
    axes.set_ylim(0, die[1])
    axes.set_aspect("equal")
    axes.set_title(f"{args.level}: {len(groups)} spare groups, {args.reach:.0f} um round each", fontsize=9)
    axes.tick_params(labelsize=7)
    figure.tight_layout()
    figure.savefig(args.out, dpi=100)
    print(f"spare_map: {args.out}, {len(groups)} groups")
    return 0


if __name__ == "__main__":
    sys.exit(main())
