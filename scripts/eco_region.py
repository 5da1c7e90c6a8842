#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# eco_region.py : utilization where an ECO placed new cells
# -----------------------------------------------------------------------------

import argparse
import re
import sys

BIN        = 100.0
ROW_HEIGHT = 3.78


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M):
        rows.append((int(match.group(2)) / units, int(match.group(3)) / units,
                     int(match.group(4)), int(match.group(5)) / units))
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    cells = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section, re.M | re.S):
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", match.group(3))
        if place:
            cells[match.group(1)] = (match.group(2), int(place.group(1)) / units, int(place.group(2)) / units)
    return rows, cells


def bin_of(x, y):
    return int(x // BIN), int(y // BIN)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    arguments = parser.parse_args()

    sizes = read_lef_sizes(arguments.lef)
    rows, start = read_def(arguments.start)
    _, final = read_def(arguments.final)
    fill = re.compile(r"^sg13g2_(fill|decap)_")

    # Row area of each bin
    row_area = {}
    for x0, y0, count, step in rows:
        for index in range(count):
            key = bin_of(x0 + index * step, y0)
            row_area[key] = row_area.get(key, 0.0) + step * ROW_HEIGHT

    def used(cells):
        area = {}
        for name, (master, x, y) in cells.items():
            if fill.match(master) or master not in sizes or not master.startswith("sg13g2_"):
                continue
            width, height = sizes[master]
            left = x
            while left < x + width - 1e-6:
                right = min(x + width, (left // BIN + 1) * BIN)
                area[bin_of(left, y)] = area.get(bin_of(left, y), 0.0) + (right - left) * height
                left = right
        return area

    new_cells = {name: cell for name, cell in final.items() if name not in start and not fill.match(cell[0])}
    if not new_cells:
        sys.exit("eco_region: no new cell in the final layout")
    region = {bin_of(x, y) for _, x, y in new_cells.values()}
    missing = [bin_key for bin_key in region if bin_key not in row_area]
    if missing:
        sys.exit(f"eco_region: new cells outside the rows, bins {missing[:5]}")
    before = used(start)
    after = used(final)
    rows_total = sum(row_area[key] for key in region)
    before_total = sum(before.get(key, 0.0) for key in region)
    after_total = sum(after.get(key, 0.0) for key in region)
    worst = max(region, key=lambda key: after.get(key, 0.0) / row_area[key])
    print(f"eco_region: {len(new_cells)} new cells in {len(region)} bins of {BIN:.0f} um, "
          f"{rows_total:.0f} um2 of rows")
    print(f"eco_region: utilization {100 * before_total / rows_total:.1f}% before, "
          f"{100 * after_total / rows_total:.1f}% after")
    print(f"eco_region: fullest bin at ({worst[0] * BIN:.0f}, {worst[1] * BIN:.0f}) um, "
          f"{100 * before.get(worst, 0.0) / row_area[worst]:.1f}% before, "
          f"{100 * after.get(worst, 0.0) / row_area[worst]:.1f}% after")


if __name__ == "__main__":
    main()
