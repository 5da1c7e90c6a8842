#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# scan_shift.py : scan shift simulation of every chain of a level
# -----------------------------------------------------------------------------

import argparse
import os
import pathlib
import re
import shlex
import subprocess
import sys

from verdict import judge

MOST_FLOPS = 1200
MOST_BITS  = 8192
CHAINS     = {"tdec_subdecoder": 5, "tdec_pool": 24}
SRAMS      = ["RM_IHPSG13_1P_2048x64_c2_bm_bist", "RM_IHPSG13_2P_1024x32_c2_bm_bist",
              "RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist",
              "RM_IHPSG13_1P_core_behavioral_bm_bist", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal"]

CHAIN_LINE = re.compile(r"^scan_shift\.chain=(\d+) length=(-?\d+) compared=(\d+) mismatches=(\d+)$")
CYCLES     = re.compile(r"^scan_shift\.cycles=(\d+)$")


def read_chains(path):
    chains = {}
    for line in pathlib.Path(path).read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != 5:
            raise ValueError(f"{path}: unparsed line {line}")
        chain, _, kind, instance, clock = fields
        chains.setdefault(int(chain), []).append((kind, instance, clock))
    return chains


def read_roots(path):
    roots = {}
    for line in pathlib.Path(path).read_text().splitlines():
        if line.startswith("#"):
            continue
        instance, kind, root = line.split("\t")
        roots[instance] = (kind, root)
    return roots


# A chain that passes from one clock root to another needs a lock-up latch
# between the two flops, open on the clock of the flop before it.
def lockup_results(level, chains, roots):
    results = []
    for index, rows in sorted(chains.items()):
        crossings = 0
        faults = []
        previous_root = None
        latch_root = None
        for kind, instance, _ in rows:
            # A partition that a top chain passes through is checked at its
            # own level; here it counts as a root of its own, so a top flop
            # next to it would still need a lock-up latch.
            if kind == "block":
                root = f"block {instance}"
                if previous_root is not None and root != previous_root:
                    crossings += 1
                    if latch_root is None:
                        faults.append(f"no lock-up latch before {instance} ({previous_root} to {root})")
                previous_root = root
                latch_root = None
                continue
            if instance not in roots:
                faults.append(f"{instance} is not in the netlist")
                continue
            root = roots[instance][1]
            if kind == "latch":
                if root != previous_root:
                    faults.append(f"latch {instance} opens on {root}, the flop before it is on {previous_root}")
                latch_root = root
                continue
            if previous_root is not None and root != previous_root:
                crossings += 1
                if latch_root is None:
                    faults.append(f"no lock-up latch before {instance} ({previous_root} to {root})")
            previous_root = root
            latch_root = None
        text = f"{crossings} crossings of clock roots"
        if faults:
            text += f", {len(faults)} faults, first: {faults[0]}"
        results.append((f"scan_shift.{level}.lockup{index}", not faults, text))
    return results


def simulate(arguments, cycles, log):
    template = os.environ.get("CHECK_SIMULATE")
    if not template:
        return "CHECK_SIMULATE is unset (tools/tools.mk gives it)"
    kit = pathlib.Path(os.environ.get("PDK_ROOT", "/nonexistent")) / "ihp-sg13g2/libs.ref"
    files = ["+define+FUNCTIONAL"]
    if arguments.level == "tdec_pool":
        files.append("+define+SCAN_TOP")
    files.append(str(pathlib.Path(__file__).parent / "scan_shift_tb.sv"))
    files.append(str(pathlib.Path(arguments.work) / "netlist.v"))
    if arguments.partition_work:
        files.append(str(pathlib.Path(arguments.partition_work) / "netlist.v"))
    files += [str(kit / "sg13g2_stdcell/verilog/sg13g2_stdcell.v"), str(kit / "sg13g2_stdcell/verilog/sg13g2_udp.v")]
    files += [str(kit / f"sg13g2_sram/verilog/{name}.v") for name in SRAMS]
    for name in files:
        if not name.startswith("+") and not pathlib.Path(name).exists():
            return f"{name} does not exist"
    command = template.format(top="scan_shift_tb", files=" ".join(files), plusargs=f"+cycles={cycles}")
    with open(log, "w") as stream:
        stream.write(command + "\n")
        stream.flush()
        try:
            finished = subprocess.run(shlex.split(command), stdout=stream, stderr=subprocess.STDOUT,
                                      timeout=arguments.timeout)
        except subprocess.TimeoutExpired:
            return f"the simulation ran past {arguments.timeout} s"
    return None if finished.returncode == 0 else f"the simulator exited with {finished.returncode}, see {log}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(CHAINS))
    parser.add_argument("--work", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--partition-work")
    parser.add_argument("--partition-chains")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()
    level = arguments.level
    work = pathlib.Path(arguments.work)

    results = []
    try:
        chains = read_chains(arguments.chains)
        roots = read_roots(work / "clock_roots.tsv")
        partition_chains = {}
        partition_roots = {}
        if level == "tdec_pool":
            partition_chains = read_chains(arguments.partition_chains)
            partition_roots = read_roots(pathlib.Path(arguments.partition_work) / "clock_roots.tsv")
    except (OSError, ValueError, TypeError) as error:
        results.append((f"scan_shift.{level}.inputs", False, str(error)))
        return judge(f"scan_shift.{arguments.level}", results, arguments.pending)

    results += lockup_results(level, chains, roots)

    # Spare flops keep their scan pins tied and stay off every chain
    chained_spares = [instance for rows in chains.values() for kind, instance, _ in rows
                      if roots.get(instance, ("", ""))[0] == "spare"]
    spare_count = sum(kind == "spare" for kind, _ in roots.values())
    results.append((f"scan_shift.{level}.spares", not chained_spares,
                    f"{len(chained_spares)} of {spare_count} spare flops on a chain"))

    # Expected lengths
    own_flops = {index: sum(kind == "flop" for kind, _, _ in rows) for index, rows in chains.items()}
    partition_flops = {index: sum(kind == "flop" for kind, _, _ in rows) for index, rows in partition_chains.items()}
    scan_flops = sum(kind == "flop" for kind, _ in roots.values())
    scan_flops += 4 * sum(kind == "flop" for kind, _ in partition_roots.values())
    longest = max(own_flops.values(), default=0) + max(partition_flops.values(), default=0)
    cycles = min(MOST_BITS, 2 * max(longest, MOST_FLOPS) + 64)

    log = work / "simulation.log"
    problem = simulate(arguments, cycles, log)
    if problem:
        results.append((f"scan_shift.{level}.simulation", False, problem))
        return judge(f"scan_shift.{arguments.level}", results, arguments.pending)

    measured = {}
    for line in log.read_text(errors="replace").splitlines():
        if not line.startswith("scan_shift."):
            continue
        chain = CHAIN_LINE.match(line)
        if chain:
            measured[int(chain.group(1))] = tuple(int(value) for value in chain.groups()[1:])
        elif not CYCLES.match(line):
            results.append((f"scan_shift.{level}.simulation", False, f"unparsed line: {line}"))

    # Chains
    total = 0
    for index in range(CHAINS[level]):
        key = f"scan_shift.{level}.chain{index}"
        if index not in measured:
            results.append((key, False, "no result from the simulation"))
            continue
        length, compared, mismatches = measured[index]
        if length < 0:
            results.append((key, False, f"no known bit reached scan_out[{index}] in {cycles} shifts"))
            continue
        total += length
        problems = []
        if mismatches:
            problems.append(f"{mismatches} of {compared} bits wrong")
        if compared < length:
            problems.append(f"only {compared} bits compared")
        if length > MOST_FLOPS:
            problems.append(f"longer than {MOST_FLOPS}")
        if level == "tdec_subdecoder" and length != own_flops.get(index):
            problems.append(f"the stitch listed {own_flops.get(index, 0)} flops")
        text = f"{length} flops, {compared} bits shifted through" + (", " + ", ".join(problems) if problems else "")
        results.append((key, not problems, text))
    results.append((f"scan_shift.{level}.flops", total == scan_flops,
                    f"{total} flops on the chains, {scan_flops} scan flops in the netlist"))

    return judge(f"scan_shift.{arguments.level}", results, arguments.pending)


if __name__ == "__main__":
    sys.exit(main())
