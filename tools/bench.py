#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# bench.py : build the system testbench and run each of its runs
# -----------------------------------------------------------------------------

import argparse
import json
import os
import pathlib
import subprocess
import sys
import time

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--only", default="", help="run only the runs whose plusargs contain this text")
arguments = parser.parse_args()

design = json.loads(pathlib.Path(arguments.design).read_text())
bench = design["bench"]
out = pathlib.Path(arguments.out)
out.mkdir(parents=True, exist_ok=True)

# =============================================================================
# Build
# =============================================================================

command = ["poppy", "verilate", "--binary", "--timing", "-j", str(arguments.threads),
           "--top-module", bench["top"], "--Mdir", str(out / "obj"), "-o", "bench"]
for folder in design.get("inc") or []:
    command.append(f"-I{folder}")
for folder in bench.get("inc") or []:
    command.append(f"-I{folder}")
for name in design.get("defines") or []:
    command.append(f"+define+{name}")
for name in bench.get("defines") or []:
    command.append(f"+define+{name}")
if bench.get("timescale"):
    command += ["--timescale", bench["timescale"]]
command += design["files"] + bench["files"]

# Kit models of the SRAMs and standard cells that the RTL instantiates, read
# as libraries so that only the cells in use are built
kit = pathlib.Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref"
models = [kit / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v",
          kit / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v",
          kit / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
          kit / "sg13g2_sram" / "verilog" / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
models += [kit / "sg13g2_sram" / "verilog" / f"{macro}.v"
           for macro in design.get("macros") or [] if macro.startswith("RM_IHPSG13")]
for model in models:
    command += ["-v", str(model)]

with open(out / "build.log", "w") as log:
    built = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
if built.returncode != 0:
    print(f"bench: build failed, see {out / 'build.log'}")
    print("0 passed, 1 failed")
    sys.exit(1)

# =============================================================================
# Runs
# =============================================================================

period = design["clocks"][0]["period_ns"]
passed = 0
failed = 0
for plusargs in bench["plusargs"]:
    if arguments.only and arguments.only not in plusargs:
        continue
    name = plusargs.replace("+", "").replace(" ", ",")
    start = time.monotonic()
    run = subprocess.run([str(out / "obj" / "bench"), *plusargs.split(), f"+period_ns={period}"],
                         capture_output=True, text=True)
    seconds = time.monotonic() - start
    text = run.stdout + run.stderr
    (out / f"{name}.log").write_text(text)
    # The simulator's own report lines start with "- " and follow $finish.
    lines = [line for line in run.stdout.splitlines() if line.strip() and not line.startswith("- ")]
    good = (run.returncode == 0 and lines and lines[-1].strip() == "BENCH PASS"
            and "BENCH FAIL" not in text and "%Error" not in text)
    figures = [line for line in run.stdout.splitlines() if line.startswith("FIGURE")]
    print(f"bench: {'PASS' if good else 'FAIL'} {name} ({seconds:.1f} s) {' '.join(figures)}")
    passed += good
    failed += not good

print(f"{passed} passed, {failed} failed")
sys.exit(1 if failed or not passed else 0)
