#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# four_state.py : four-state start-up simulation of the pool
# -----------------------------------------------------------------------------

import argparse
import os
import pathlib
import re
import shlex
import subprocess
import sys

from verdict import judge

OUTPUTS = ["desc_tready", "llr_tready", "dec_tvalid", "dec_tlast", "dec_tuser", "apb_pready", "apb_pslverr"]
SRAMS   = ["RM_IHPSG13_1P_2048x64_c2_bm_bist", "RM_IHPSG13_2P_1024x32_c2_bm_bist",
           "RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist",
           "RM_IHPSG13_1P_core_behavioral_bm_bist", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal"]

OUTPUT_LINE = re.compile(r"^four_state\.output=(\w+) unknown_cycles=(\d+) first_ns=([0-9.]+)$")
CYCLES      = re.compile(r"^four_state\.cycles=(\d+)$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--view", required=True, choices=["rtl", "netlist"])
    parser.add_argument("--sources", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()
    view = arguments.view
    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    results = []
    kit = pathlib.Path(os.environ.get("PDK_ROOT", "/nonexistent")) / "ihp-sg13g2/libs.ref"
    files = ["+define+FUNCTIONAL", str(pathlib.Path(__file__).parent / "four_state_tb.sv")]
    files += arguments.sources
    files += [str(kit / "sg13g2_stdcell/verilog/sg13g2_stdcell.v"), str(kit / "sg13g2_stdcell/verilog/sg13g2_udp.v")]
    files += [str(kit / f"sg13g2_sram/verilog/{name}.v") for name in SRAMS]
    missing = [name for name in files if not name.startswith("+") and not pathlib.Path(name).exists()]
    template = os.environ.get("CHECK_SIMULATE")
    log = out / f"{view}.log"
    problem = None
    if missing:
        problem = f"{missing[0]} does not exist"
    elif not template:
        problem = "CHECK_SIMULATE is unset (tools/tools.mk gives it)"
    else:
        command = template.format(top="four_state_tb", files=" ".join(files), plusargs="")
        with open(log, "w") as stream:
            stream.write(command + "\n")
            stream.flush()
            try:
                finished = subprocess.run(shlex.split(command), stdout=stream, stderr=subprocess.STDOUT,
                                          timeout=arguments.timeout)
                if finished.returncode != 0:
                    problem = f"the simulator exited with {finished.returncode}, see {log}"
            except subprocess.TimeoutExpired:
                problem = f"the simulation ran past {arguments.timeout} s"
    if problem:
        results.append((f"four_state.{view}.simulation", False, problem))
        return judge("four_state", results, arguments.pending)

    measured = {}
    cycles = 0
    for line in log.read_text(errors="replace").splitlines():
        if not line.startswith("four_state."):
            continue
        found = OUTPUT_LINE.match(line)
        counted = CYCLES.match(line)
        if found:
            measured[found.group(1)] = (int(found.group(2)), float(found.group(3)))
        elif counted:
            cycles = int(counted.group(1))
        else:
            results.append((f"four_state.{view}.simulation", False, f"unparsed line: {line}"))

    for name in OUTPUTS:
        key = f"four_state.{view}.{name}"
        if name not in measured or cycles == 0:
            results.append((key, False, "no result from the simulation"))
            continue
        unknown, first = measured[name]
        if unknown:
            text = f"unknown in {unknown} of {cycles} cycles after reset, first at {first:.2f} ns"
        else:
            text = f"known in all {cycles} cycles after reset"
        results.append((key, unknown == 0, text))

    return judge("four_state", results, arguments.pending)


if __name__ == "__main__":
    sys.exit(main())
