#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# cut_scan_out.py : netlist copy without scan outputs for eqcheck
# -----------------------------------------------------------------------------

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# Scan outputs
header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
ports = re.sub(r"\bscan_out\s*,\s*|,\s*scan_out\b", "", header.group(1), count=1)
text = text[:header.start(1)] + ports + text[header.end(1):]
text = re.sub(r"^(\s*)output(\s*\[\d+:\d+\])?\s*scan_out\s*;", r"\1wire\2 scan_out;", text, count=1, flags=re.M)

# Lock-up latches that drive scan data alone
for match in list(re.finditer(r"sg13g2_dllrq_1 (scan_lockup_\w+) \(\.D\(([^)]*)\),.*?\.Q\(([^)]*)\)\);", text, re.S)):
    name, data, output = match.groups()
    loads = re.findall(r"\.(\w+)\(" + re.escape(output) + r"\)", text)
    if set(loads) - {"SCD", "Q"} or loads.count("Q") != 1:
        sys.exit(f"cut_scan_out: lock-up latch {name} drives {loads}")
    text = text.replace(match.group(0), f"sg13g2_buf_1 {name} (.A({data}), .X({output}));")

open(target, "w").write(text)
