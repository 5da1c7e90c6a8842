#!/bin/sh
# ---------------------------------------------------------------------------
# run.sh : pool memory BIST with one stuck read data bit per macro kind
# ---------------------------------------------------------------------------

set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
four_state=${FOUR_STATE_SIM:-}
if [ -n "$four_state" ]; then
  simulator=four_state
else
  simulator=verilator
fi
out=${OUT:-$root/build/unit/bist_fault}/$simulator
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
top=tdec_pool_bist_fault_tb

mkdir -p "$out"

# Sources: the pool's RTL in the order of its design file, the system
# testbench with the fault top, the kit's SRAM models and two-state models
# of the two kit cells that the RTL instantiates
{
  echo "+define+FUNCTIONAL"
  python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' \
    "$root/designs/tdec_pool.json" | sed "s|^|$root/|"
  echo "$root/tb/tdec_pool_tb.sv"
  echo "$root/tb/tdec_pool_bist_fault_tb.sv"
  for model in RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist \
               RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist \
               RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal; do
    echo "$sram/$model.v"
  done
  echo "$root/tests/unit/ctl/cells/sg13g2_mux2_1.sv"
  echo "$root/tests/unit/ctl/cells/sg13g2_slgcp_1.sv"
} > "$out/files.f"

# Verilator builds once. FOUR_STATE_SIM names the four-state simulator
# command instead (it takes -f FILES and --top NAME and compiles on every
# run).
if [ "$simulator" = verilator ]; then
  grep -v '^+define' "$out/files.f" > "$out/verilator.f"
  ${VERILATOR:-verilator} --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
    -DFUNCTIONAL --timescale 1ns/1ps --top-module $top -Mdir "$out/obj" -o bench \
    -f "$out/verilator.f" > "$out/build.log" 2>&1 || { tail -40 "$out/build.log"; exit 1; }
fi

# Runs, from the root, where the testbench finds its cases. Each names the
# fault kind and the BIST_FAIL bit that must be the only one set.
failures=0
for run in "llr 00200" "ext 04000" "desc 20000" "reorder 40000"; do
  set -- $run
  log=$out/$1.log
  if [ "$simulator" = four_state ]; then
    (cd "$root" && $four_state -f "$out/files.f" --top $top +test=bist +fault=$1 +bist_fail=$2) > "$log" 2>&1
  else
    (cd "$root" && "$out/obj/bench" +test=bist +fault=$1 +bist_fail=$2) > "$log" 2>&1
  fi
  status=$?
  if [ $status -eq 0 ] && grep -q "^BENCH PASS" "$log" && ! grep -q "BENCH FAIL" "$log"; then
    echo "PASS $1 fault, BIST_FAIL $2"
  else
    echo "FAIL $1 fault, BIST_FAIL $2 ($log)"
    grep -m 3 -E "ERROR|Error" "$log"
    failures=$((failures + 1))
  fi
done

echo "bist fault runs: $failures failed"
exit $failures
