#!/bin/sh
# ---------------------------------------------------------------------------
# run.sh : build and run the partition block benches
# ---------------------------------------------------------------------------

set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
bench_dir=$root/tests/unit/blocks
rtl=${RTL:-$root/rtl}
out=${OUT:-$root/build/unit/blocks}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

sources() {
  case $1 in
    extrinsic_store_tb)
      echo "$rtl/register_queue.sv $rtl/sram_tp_1024x32.sv $rtl/extrinsic_store.sv"
      echo "$sram/RM_IHPSG13_2P_1024x32_c2_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" ;;
    step_feeder_tb)
      echo "$rtl/tdec_pkg.sv $rtl/register_queue.sv $rtl/step_feeder.sv" ;;
    result_writer_tb)
      echo "$rtl/tdec_pkg.sv $rtl/result_writer.sv" ;;
    llr_buffer_tb)
      echo "$rtl/sram_sp.sv $rtl/llr_buffer.sv"
      echo "$sram/RM_IHPSG13_1P_2048x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" ;;
    march_test_tb)
      echo "$rtl/march_test.sv $rtl/sram_sp.sv"
      echo "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" ;;
  esac
}

# One bench, or all of them; each prints UNIT PASS or UNIT FAIL last.
if [ $# -gt 0 ]; then
  benches=$*
else
  benches="extrinsic_store_tb step_feeder_tb result_writer_tb llr_buffer_tb march_test_tb"
fi

failures=0
for bench in $benches; do
  mkdir -p "$out/$bench"
  # shellcheck disable=SC2046
  if ! verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
         --top-module "$bench" -Mdir "$out/$bench" -o sim $(sources "$bench") "$bench_dir/$bench.sv" \
         > "$out/$bench/build.log" 2>&1; then
    echo "FAIL $bench build (see $out/$bench/build.log)"
    failures=$((failures + 1))
    continue
  fi
  log=$out/$bench/run.log
  "$out/$bench/sim" +verilator+seed+1 > "$log" 2>&1
  status=$?
  if [ $status -eq 0 ] && [ "$(grep -c '^UNIT PASS' "$log")" -eq 1 ] \
     && ! grep -qE 'UNIT FAIL|Assertion failed|%Error' "$log"; then
    echo "PASS $bench: $(grep -m1 '^UNIT PASS' "$log")"
  else
    echo "FAIL $bench ($log)"
    grep -m 5 -E 'CHECK FAIL|Assertion failed|%Error|UNIT FAIL' "$log"
    failures=$((failures + 1))
  fi
done

echo "block benches: $failures failed"
[ $failures -eq 0 ]
