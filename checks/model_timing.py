#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# model_timing.py : partition timing views against flat timing
# -----------------------------------------------------------------------------

import argparse
import pathlib
import re
import sys

from verdict import judge

CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]

# A view may read no boundary path better than flat timing. The views carry
# a guard band for the interpolation of their tables, so nothing is allowed
# for it here; the slacks are read to 0.01 ps.
TOLERANCE_NS = 0.0

# The partition's pins against the pool's registers, and the pool's ports
LEVELS = [("tdec_subdecoder", "", "model_timing."), ("tdec_pool", "pool_", "model_timing.pool.")]

ERROR   = re.compile(r"^model_timing\.error=(.*)$")
ARRIVAL = re.compile(r"^model_timing\.arrival=(\w+) registers=(\d+) early=(\S+) mean=(\S+) late=(\S+)$")


def read_table(path):
    rows = {}
    for line in path.read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split("\t")
        instance, pin, direction, setup, hold = fields[:5]
        rows[(instance, pin)] = {"direction": direction, "setup": setup, "hold": hold,
                                 "setup_path": fields[5:7], "hold_path": fields[7:9]}
    return rows


def log_errors(path):
    if not path.exists():
        return [f"{path} does not exist"]
    return [match.group(1) for line in path.read_text(errors="replace").splitlines()
            if (match := ERROR.match(line))]


def compare(model, flat, direction, check):
    """Rows of (pin, model slack, flat slack) with a path in either view, and
    the pins that only one view times."""
    pairs = []
    missing = []
    for key in sorted(flat):
        if flat[key]["direction"] != direction:
            continue
        flat_slack = flat[key][check]
        model_slack = model.get(key, {}).get(check, "-")
        if flat_slack == "-" and model_slack == "-":
            continue
        if flat_slack == "-" or model_slack == "-":
            missing.append(f"{'/'.join(key)} (model {model_slack}, flat {flat_slack})")
            continue
        pairs.append(("/".join(key), float(model_slack), float(flat_slack)))
    return pairs, missing


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--corners", nargs="+", default=CORNERS)
    arguments = parser.parse_args()
    folder = pathlib.Path(arguments.dir)

    results = []
    table = []
    arrivals = []
    for corner in arguments.corners:
        short = corner.split("_")[0]
        flat_log = folder / f"flat_{corner}.log"
        if flat_log.exists():
            for line in flat_log.read_text(errors="replace").splitlines():
                if match := ARRIVAL.match(line):
                    arrivals.append((short,) + match.groups())

        for level, prefix, key_prefix in LEVELS:
            tables = {}
            for view in ("model", "flat"):
                name = f"{prefix}{view}_{corner}"
                errors = log_errors(folder / f"{name}.log")
                path = folder / f"{name}.tsv"
                if not errors and not path.exists():
                    errors = [f"{path} does not exist"]
                for error in errors:
                    results.append((f"{key_prefix}run.{view}.{short}", False, error))
                if not errors:
                    tables[view] = read_table(path)
            if len(tables) < 2:
                continue

            for direction in ("input", "output"):
                for check in ("setup", "hold"):
                    key = f"{key_prefix}{check}.{direction}.{short}"
                    pairs, missing = compare(tables["model"], tables["flat"], direction, check)
                    if not pairs:
                        results.append((key, False, "no path timed"))
                        continue
                    differences = [(model - flat, pin) for pin, model, flat in pairs]
                    optimism, optimistic_pin = max(differences)
                    pessimism, pessimistic_pin = min(differences)
                    worst_model = min(model for _, model, _ in pairs)
                    worst_flat = min(flat for _, _, flat in pairs)
                    table.append((level, short, direction, check, len(pairs), worst_model, worst_flat,
                                  pessimism, optimism))
                    results.append((key, optimism <= TOLERANCE_NS,
                                    f"{len(pairs)} pins, model - flat {pessimism:+.5f} to {optimism:+.5f} ns, "
                                    f"most optimistic at {optimistic_pin}"))
                    results.append((f"{key}.timed", not missing,
                                    f"{len(missing)} pins timed in one view only"
                                    + (f", first {missing[0]}" if missing else "")))

    print(f"{'level':16} {'corner':6} {'pins':7} {'check':5} {'paths':>5} {'model':>8} {'flat':>8} "
          f"{'diff min':>10} {'diff max':>10}")
    for level, short, direction, check, count, worst_model, worst_flat, pessimism, optimism in table:
        print(f"{level:16} {short:6} {direction:7} {check:5} {count:5d} {worst_model:8.3f} {worst_flat:8.3f} "
              f"{pessimism:+10.5f} {optimism:+10.5f}")
    for short, label, count, early, mean, late in arrivals:
        print(f"arrival {short:4} {label:10} {count:>5} registers  early {early}  mean {mean}  late {late} ns")

    return judge("model_timing", results, arguments.pending)


if __name__ == "__main__":
    sys.exit(main())
