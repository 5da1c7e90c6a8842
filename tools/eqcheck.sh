#!/bin/sh
# -----------------------------------------------------------------------------
# eqcheck.sh : prove a placed level equal to its RTL
# -----------------------------------------------------------------------------

set -e
level=$1
results=$2
sources=$3
boxes=$4
kit=$5
macros=$6
threads=$7
placed_mode=${8:-replace}

# eqcheck refuses paths through a link and inputs in its own folder, so it
# runs in the real folder with its inputs one level below.
work=$(realpath "$results/eqcheck")
find "$work" -mindepth 1 -maxdepth 1 ! -name placed.v -exec rm -rf {} +
mkdir -p "$work/in"

libraries="$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
for macro in $macros; do
  libraries="$libraries $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib"
done
liberty_list=$(printf "'%s', " $libraries | sed 's/, $//')

# The pool has two clocks and the APB clock multiplexer, which the rule on
# control pulses can't pair with the inferred clock gates. Its crossings and
# gates are judged by sign-off, so the rule is off here.
clocks="'clk'"
resets="rst_n: 0"
pool_rules=""
if [ "$level" = tdec_pool ]; then
  clocks="'clk', 'pclk'"
  resets="rst_n: 0, presetn: 0"
  pool_rules="control_rule: off"
fi

# =============================================================================
# Inputs
# =============================================================================

box_flags=""
for box in $boxes; do
  box_flags="$box_flags --blackbox $box"
done
lib_flags=""
for library in $libraries; do
  lib_flags="$lib_flags --lib $library"
done
gatesyn ref --top "$level" $lib_flags $box_flags --threads "$threads" \
  -o "$work/in/rtl.v" $sources > "$work/ref.log" 2>&1

rm -rf "$work/in/hints"
cp -r "$(realpath "$results/hints")" "$work/in/hints"
cp "$(realpath "$results/synth.v")" "$work/in/synth.v"

# The RTL ties scan_out low, so the stitched outputs are taken off the two
# netlists that the second proof compares. A lock-up latch of a chain has no
# partner register, so one that drives scan data pins alone becomes a buffer
# here; any other load stops the proof.
cut_scan_out() {
  python3 "$(dirname "$0")/cut_scan_out.py" "$1" "$2"
}
cut_scan_out "$work/in/synth.v" "$work/in/synth_cut.v"
cut_scan_out "$work/placed.v" "$work/in/placed_cut.v"

# =============================================================================
# RTL against the synthesized netlist
# =============================================================================

cat > "$work/rtl_synth.yaml" <<JOB
input_paths:
  - ['in/rtl.v', 'in/rtl.v.boxes']
  - ['in/synth.v', 'in/rtl.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [$liberty_list]
mode: replace
golden_x: free
coarse_cells: true
clock: [$clocks]
reset: {$resets}
reset_cycles: 2
$pool_rules
hints: ['in/hints']
report_json: 'rtl_synth.json'
threads: $threads
budget_wall_s: 1200
JOB

# =============================================================================
# Synthesized against the placed netlist
# =============================================================================

# Scan is held off. The lock-up latches are clocked cells that the
# synthesized netlist lacks, so the rule on control pulses is turned off.
# An ECO's netlist keeps every register name of its synthesis, so its proof
# pairs them one to one (mode strict), from the first cycle. Its clock gates
# are numbered anew by each synthesis, so they count as the enables of their
# flops there.
placed_reset="reset: {$resets}
reset_cycles: 2"
[ "$placed_mode" = strict ] && placed_reset="clock_gates: as_enables"
cat > "$work/synth_placed.yaml" <<JOB
input_paths:
  - ['in/synth_cut.v', 'in/rtl.v.boxes']
  - ['in/placed_cut.v', 'in/rtl.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [$liberty_list]
mode: $placed_mode
clock: [$clocks]
$placed_reset
constants: {scan_en: 0}
control_rule: off
report_json: 'synth_placed.json'
threads: $threads
budget_wall_s: 1200
JOB

cd "$work"
eqcheck --config rtl_synth.yaml > rtl_synth.log 2>&1 || { tail -5 rtl_synth.log; exit 1; }
grep -h 'Verdict' rtl_synth.log
eqcheck --config synth_placed.yaml > synth_placed.log 2>&1 || { tail -5 synth_placed.log; exit 1; }
grep -h 'Verdict' synth_placed.log
