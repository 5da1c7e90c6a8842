#!/bin/sh
# ---------------------------------------------------------------------------
# run.sh : sub-decoder partition testbench over the model's cases
# ---------------------------------------------------------------------------

set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
rtl=${RTL:-$root/rtl}
out=${OUT:-$root/build/subdecoder_unit}
cases=${CASES:-"small filler queue mixed large"}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

mkdir -p "$out"

# Case files
python3 "$here/make_cases.py" "$out/cases" $cases > "$out/cases.log" || { cat "$out/cases.log"; exit 1; }

# Sources, also written as a list for the four-state simulator
{
  echo "+define+FUNCTIONAL"
  for name in tdec_pkg register_queue qpp_interleaver llr_buffer extrinsic_store step_feeder \
              result_writer stop_unit hd_drain subdecoder_control tdec_subdecoder siso_engine \
              siso_acs siso_llr_output siso_register_file mbist_engine march_test sram_sp \
              sram_tp_1024x32 clock_gate; do
    echo "$rtl/$name.sv"
  done
  echo "$here/tb_subdecoder.sv"
  for model in RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist \
               RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal; do
    echo "$kit/sg13g2_sram/verilog/$model.v"
  done
} > "$out/files.f"

# The kit's clock gate model uses primitives that Verilator rejects, so the
# build takes the two-state model of the cell kept with the control benches.
grep -v '^+define' "$out/files.f" > "$out/verilator.f"
echo "$root/tests/unit/ctl/cells/sg13g2_slgcp_1.sv" >> "$out/verilator.f"

${VERILATOR:-verilator} --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
  --top-module tb_subdecoder -Mdir "$out/obj" -o tb_subdecoder -f "$out/verilator.f" \
  > "$out/build.log" 2>&1 || { tail -40 "$out/build.log"; exit 1; }

# Runs
failures=0
for name in $cases; do
  log=$out/$name.log
  "$out/obj/tb_subdecoder" +case="$out/cases/$name" +verilator+seed+1 > "$log" 2>&1
  status=$?
  if [ $status -eq 0 ] && grep -q "^BENCH PASS" "$log"; then
    echo "PASS $name"
  else
    echo "FAIL $name ($log)"
    grep -m 5 -E "ERROR|Error|error" "$log"
    failures=$((failures + 1))
  fi
done

total=$(echo $cases | wc -w)
echo "$((total - failures)) passed, $failures failed"
[ $failures -eq 0 ]
