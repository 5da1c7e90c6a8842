#!/usr/bin/env python3
"""Check that the pool counts each partition copy at no less than the power
of the partition's worst instance.

The pool's power and IR checks count a hardened partition by a power entry
that its sign-off configuration includes from a file the build derives, since
the partition's Liberty carries no power. This check reads the file that the
configuration includes, after its variables, and fails when the entry there
lies below any of the partition's power runs given, or when a figure, the
include or the entry can't be read.
"""

import argparse
import json
import sys

from config_files import configuration_tables


def included_entry(config, macro):
    for path, settings in configuration_tables(config):
        power = settings.get("power", {})
        if macro in power.get("macro_mw", {}):
            return path, power["macro_mw"][macro]
    raise KeyError(f"no file that {config} includes sets [power] macro_mw.{macro}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--config", required=True, help="the pool's sign-off configuration")
    parser.add_argument("--macro", required=True, help="the partition's name in [power] macro_mw")
    parser.add_argument("reports", nargs="+", help="report.json of the partition's power runs")
    args = parser.parse_args()

    try:
        source, entry = included_entry(args.config, args.macro)
        measured = {}
        for path in args.reports:
            with open(path) as handle:
                measured[path] = json.load(handle)["checks"]["power"]["figures"]["power_mw"]["value"]
    except (OSError, KeyError, TypeError, ValueError) as error:
        print(f"macro_power: FAIL, can't read a figure: {error!r}")
        return 1

    failed = False
    for path, value in measured.items():
        below = entry < value
        failed |= below
        print(f"macro_power: {'FAIL' if below else 'pass'}, {value:.4f} mW in {path}")
    print(f"macro_power: {'FAIL' if failed else 'PASS'}, pool entry for {args.macro} {entry:.3f} mW "
          f"from {source}, {len(measured)} power runs")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
