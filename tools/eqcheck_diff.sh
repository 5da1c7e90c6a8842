#!/bin/sh
# -----------------------------------------------------------------------------
# eqcheck_diff.sh : registers that a new netlist changes in a layout
# -----------------------------------------------------------------------------

set -e
new=$1
layout=$2
rtl_dir=$3
work=$4
kit=$5
macros=$6
threads=$7

# eqcheck refuses paths through a link and inputs in its own folder.
rm -rf "$work"
mkdir -p "$work/in"
work=$(realpath "$work")

libraries="$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
for macro in $macros; do
  libraries="$libraries $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib"
done
liberty_list=$(printf "'%s', " $libraries | sed 's/, $//')
lib_flags=""
for library in $libraries; do
  lib_flags="$lib_flags --lib $library"
done

# Partition box
sources="$rtl_dir/tdec_pkg.sv $(ls "$rtl_dir"/*.sv | grep -v '/tdec_pkg.sv$')"
gatesyn ref --top tdec_pool $lib_flags --blackbox tdec_subdecoder --threads "$threads" \
  -o "$work/in/rtl.v" $sources > "$work/ref.log" 2>&1

# Scan outputs off both netlists
python3 "$(dirname "$0")/cut_scan_out.py" "$new" "$work/in/new.v"
python3 "$(dirname "$0")/cut_scan_out.py" "$layout" "$work/in/layout.v"

# Register by register, one sweep that lists every point that differs.
# Points that rest on a register of one netlist alone are left open here.
cat > "$work/diff.yaml" <<JOB
input_paths:
  - ['in/new.v', 'in/rtl.v.boxes']
  - ['in/layout.v', 'in/rtl.v.boxes']
verilog_design1_top: 'tdec_pool'
verilog_design2_top: 'tdec_pool'
liberty_files: [$liberty_list]
mode: strict
clock: ['clk', 'pclk']
constants: {scan_en: 0}
control_rule: off
search: points
max_reported_differences: 5000
report_json: 'diff.json'
threads: $threads
budget_wall_s: 1200
JOB

cd "$work"
status=0
eqcheck --config diff.yaml > diff.log 2>&1 || status=$?
grep -h 'Verdict' diff.log

# Exit 2 with every point decided is the expected end, since the new
# registers have no partner. Anything else, or an undecided point, fails.
python3 - "$status" <<'LIST'
import json
import sys
status = int(sys.argv[1])
report = json.load(open("diff.json"))
diagnosis = report.get("diagnosis") or {}
failing = diagnosis.get("failing")
if status not in (0, 1, 2) or failing is None:
    sys.exit(f"eqcheck_diff: no list of differing points (exit {status})")
if diagnosis.get("undecided", 0) or diagnosis.get("failing_found", 0) != len(failing):
    sys.exit("eqcheck_diff: points left undecided or not listed")
points = sorted({entry["golden"] for entry in failing})
open("changed.txt", "w").write("".join(point + "\n" for point in points))
print(f"eqcheck_diff: {len(points)} points differ")
LIST
