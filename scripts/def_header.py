# -----------------------------------------------------------------------------
# def_header.py : database units and die size of a DEF
# -----------------------------------------------------------------------------

import re
import sys


def read_header(path, tool):
    """Units per micron and the die's width and height in microns."""
    units = 1000.0
    with open(path) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(n) for n in re.findall(r"-?\d+", line)]
                return units, (numbers[2] / units, numbers[3] / units)
            elif line.startswith(("COMPONENTS", "SPECIALNETS", "NETS")):
                break
    sys.exit(f"{tool}: {path} has no DIEAREA")
