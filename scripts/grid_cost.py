#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# grid_cost.py : routing tracks taken by the supply grid
# -----------------------------------------------------------------------------

import argparse
import re

from def_header import read_header

# A strap takes every track whose minimum-width wire would come within the
# layer's spacing of it, that is its width plus two spacings and one wire.
LAYERS = {
    "Metal5":    {"direction": "horizontal", "pitch": 0.42, "width": 0.20, "spacing": 0.24},
    "TopMetal1": {"direction": "vertical",   "pitch": 3.28, "width": 1.64, "spacing": 1.64},
    "TopMetal2": {"direction": "horizontal", "pitch": 4.00, "width": 2.00, "spacing": 5.00},
}


def read_straps(path):
    """Supply stripes of the DEF as (layer, width, x1, y1, x2, y2) in microns."""
    units, die = read_header(path, "grid_cost")
    straps = []
    shape = re.compile(r"(?:ROUTED|NEW)\s+(\w+)\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+"
                       r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)\s*;?\s*$")
    in_special = False
    with open(path) as text:
        for line in text:
            if line.startswith("SPECIALNETS"):
                in_special = True
            elif line.startswith("END SPECIALNETS"):
                break
            elif in_special:
                match = shape.search(line)
                if not match or match.group(1) not in LAYERS:
                    continue
                layer, width, x1, y1, x2, y2 = match.groups()
                x2 = x1 if x2 == "*" else x2
                y2 = y1 if y2 == "*" else y2
                straps.append((layer, float(width) / units, float(x1) / units, float(y1) / units,
                               float(x2) / units, float(y2) / units))
    return die, straps


def main():
    parser = argparse.ArgumentParser(description="tracks that a level's supply stripes take, by layer")
    parser.add_argument("def_file")
    parser.add_argument("--level", required=True)
    args = parser.parse_args()

    die, straps = read_straps(args.def_file)
    print(f"{'level':16} {'layer':10} {'straps':>6} {'width um':>9} {'length mm':>10} {'area':>6} "
          f"{'tracks a strap':>14} {'tracks':>7}")
    for layer, rule in LAYERS.items():
        shapes = [s for s in straps if s[0] == layer and (s[2], s[3]) != (s[4], s[5])]
        if not shapes:
            continue
        area = sum(s[1] * (abs(s[4] - s[2]) + abs(s[5] - s[3])) for s in shapes)
        along = [s for s in shapes if (abs(s[4] - s[2]) > 0) == (rule["direction"] == "horizontal")]
        taken = 0.0
        for _, width, x1, y1, x2, y2 in along:
            span = abs(x2 - x1) + abs(y2 - y1)
            taken += span * (width + 2 * rule["spacing"] + rule["width"]) / rule["pitch"]
        total = die[0] * die[1] / rule["pitch"]
        widths = sorted({s[1] for s in shapes})
        per_strap = [(w + 2 * rule["spacing"] + rule["width"]) / rule["pitch"] for w in sorted({s[1] for s in along})]
        length = sum(abs(s[4] - s[2]) + abs(s[5] - s[3]) for s in shapes)
        print(f"{args.level:16} {layer:10} {len(shapes):6d} {'/'.join(f'{w:g}' for w in widths):>9} "
              f"{length / 1000.0:10.1f} {100.0 * area / (die[0] * die[1]):5.1f}% "
              f"{'/'.join(f'{t:.1f}' for t in per_strap) or '-':>14} {100.0 * taken / total:6.1f}%")

if __name__ == "__main__":
    main()
