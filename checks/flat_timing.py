#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# flat_timing.py : flat clock and slack figures against their limits
# -----------------------------------------------------------------------------

import argparse
import pathlib
import re
import sys

from verdict import judge

CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
MODES   = ["func", "bist", "shift"]

# The 19 SRAMs: each two-port macro has two clock pins.
SRAM_CLOCK_PINS = 27

INSERTION_NS       = 5.0
INSERTION_DROOP_NS = 5.1
SKEW_NS            = 0.8

# The pool's ECO repairs output hold against its own registers' mean arrival
# with this margin, for the advance of that mean on the mean over every
# register. Output hold binds at the fast corner.
OUTPUT_HOLD_MARGIN_NS = 0.2

FIGURE = re.compile(r"^flat_timing\.([a-z_]+)\.((?:[a-z]+\.)?[a-z]+)=(.*)$")
ERROR  = re.compile(r"^flat_timing\.error=(.*)$")
KNOWN  = {"setup", "setup_tns", "hold", "hold_tns", "sinks", "sram_sinks", "skew", "skew_pin",
          "insertion", "insertion_pin", "clock_cells", "worst_clock_drop_mv", "insertion_droop",
          "insertion_droop_pin", "own_advance"}


def read_log(path, figures, results):
    if not path.exists():
        results.append((f"flat_timing.run.{path.stem}", False, f"{path} does not exist"))
        return
    for line in path.read_text(errors="replace").splitlines():
        if not line.startswith("flat_timing."):
            continue
        error = ERROR.match(line)
        match = FIGURE.match(line)
        if error:
            results.append((f"flat_timing.run.{path.stem}", False, error.group(1)))
        elif match and match.group(1) in KNOWN:
            figures[f"{match.group(1)}.{match.group(2)}"] = match.group(3)
        else:
            results.append((f"flat_timing.run.{path.stem}", False, f"unparsed line: {line}"))


def number(figures, key):
    try:
        return float(figures[key])
    except (KeyError, ValueError):
        return None


def bound(results, figures, key, limit, upper, unit="ns", where=None):
    value = number(figures, key)
    name = f"flat_timing.{key}"
    if value is None:
        results.append((name, False, "not measured"))
        return
    passed = value <= limit if upper else value >= limit
    text = f"{value:.3f} {unit}, limit {'<=' if upper else '>='} {limit:g} {unit}"
    if where and where in figures:
        text += f", at {figures[where]}"
    results.append((name, passed, text))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--logs", required=True)
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--modes", nargs="+", default=MODES)
    parser.add_argument("--corners", nargs="+", default=CORNERS)
    arguments = parser.parse_args()

    logs = pathlib.Path(arguments.logs)
    figures = {}
    results = []
    for mode in arguments.modes:
        for corner in arguments.corners:
            read_log(logs / f"{mode}_{corner}.log", figures, results)

    for corner in arguments.corners:
        short = corner.split("_")[0]
        for mode in arguments.modes:
            tag = f"{mode}.{short}"
            bound(results, figures, f"setup.{tag}", 0.0, upper=False)
            bound(results, figures, f"hold.{tag}", 0.0, upper=False)
        if "func" not in arguments.modes:
            continue
        pins = number(figures, f"sram_sinks.{short}")
        results.append((f"flat_timing.sram_sinks.{short}", pins == SRAM_CLOCK_PINS,
                        f"{figures.get(f'sram_sinks.{short}', 'no')} SRAM clock pins of "
                        f"{figures.get(f'sinks.{short}', 'no')} sinks, expected {SRAM_CLOCK_PINS}"))
        bound(results, figures, f"skew.{short}", SKEW_NS, upper=True, where=f"skew_pin.{short}")
        if short == "fast":
            bound(results, figures, f"own_advance.{short}", OUTPUT_HOLD_MARGIN_NS, upper=True)
        if short == "slow":
            bound(results, figures, f"insertion.{short}", INSERTION_NS, upper=True,
                  where=f"insertion_pin.{short}")
            bound(results, figures, f"insertion_droop.{short}", INSERTION_DROOP_NS, upper=True,
                  where=f"insertion_droop_pin.{short}")

    return judge("flat_timing", results, arguments.pending)


if __name__ == "__main__":
    sys.exit(main())
