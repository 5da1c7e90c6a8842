#!/usr/bin/env python3
"""Check that the pool's power entry for each partition copy is not below the
partition's own sign-off power.

The pool's power and IR checks count a hardened partition by a power entry in
the pool's sign-off configuration, since the partition's Liberty carries no
power. That entry is written by hand, so this check compares it with the
power figure of the partition's last sign-off report and fails when the entry
is lower (the pool's IR would then undercount each copy), or when either
figure can't be read.
"""

import argparse
import json
import sys
import tomllib


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--config", required=True, help="the pool's sign-off configuration")
    parser.add_argument("--macro", required=True, help="the partition's name in [power] macro_mw")
    parser.add_argument("--report", required=True, help="the partition's sign-off report.json")
    parser.add_argument("--rounding", type=float, default=0.005,
                        help="mW by which the entry may lie below the figure, its own rounding")
    args = parser.parse_args()

    try:
        with open(args.config, "rb") as handle:
            entry = tomllib.load(handle)["power"]["macro_mw"][args.macro]
        with open(args.report) as handle:
            measured = json.load(handle)["figures"]["power_mw"]
    except (OSError, KeyError, ValueError) as error:
        print(f"macro_power: FAIL, can't read a figure: {error!r}")
        return 1

    verdict = "PASS" if entry >= measured - args.rounding else "FAIL"
    print(f"macro_power: {verdict}, pool entry for {args.macro} {entry:.3f} mW, "
          f"partition sign-off power {measured:.3f} mW ({args.report})")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
