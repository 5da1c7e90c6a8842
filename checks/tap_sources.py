#!/usr/bin/env python3
"""Check that the IR check's supply sources are the taps that the grid drew.

The pool's grid stage writes each supply tap it draws (net, x, y in um) to a
CSV file; the sign-off configuration names the IR check's source points by
hand. This check fails unless both hold the same points for every net, to
the grid's 0.01 um, or when either file can't be read. The points may stand
in a file that the configuration includes.
"""

import argparse
import csv
import sys

from config_files import configuration_tables


def points(rows):
    return sorted((round(float(x), 2), round(float(y), 2)) for x, y in rows)


def configured_sources(config):
    """[power.sources] of the configuration, or of a file that it includes."""
    for _path, settings in configuration_tables(config):
        if "sources" in settings.get("power", {}):
            return settings["power"]["sources"]
    raise KeyError(f"neither {config} nor a file that it includes sets [power.sources]")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--config", required=True, help="the sign-off configuration with [power.sources]")
    parser.add_argument("--taps", required=True, help="the grid stage's taps.csv")
    args = parser.parse_args()

    try:
        sources = configured_sources(args.config)
        drawn = {}
        with open(args.taps, newline="") as handle:
            for row in csv.reader(handle):
                net, x, y = row
                drawn.setdefault(net, []).append((x, y))
        configured = {net: points((x, y) for _layer, x, y in entries)
                      for net, entries in sources.items()}
    except (OSError, KeyError, ValueError) as error:
        print(f"tap_sources: FAIL, can't read the points: {error!r}")
        return 1

    drawn = {net: points(rows) for net, rows in drawn.items()}
    failed = False
    for net in sorted(set(drawn) | set(configured)):
        missing = sorted(set(drawn.get(net, [])) - set(configured.get(net, [])))
        extra = sorted(set(configured.get(net, [])) - set(drawn.get(net, [])))
        for point in missing:
            print(f"tap_sources: {net} tap at {point} is no source point")
        for point in extra:
            print(f"tap_sources: {net} source point at {point} is no tap")
        failed |= bool(missing or extra)
        print(f"tap_sources: {net} {len(drawn.get(net, []))} taps, {len(configured.get(net, []))} source points")
    print(f"tap_sources: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
