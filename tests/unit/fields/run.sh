#!/bin/sh
# ---------------------------------------------------------------------------
# run.sh : pool testbench over the field, framing and intake cases
# ---------------------------------------------------------------------------

set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
rtl=$(cd "${RTL:-$root/rtl}" 2>/dev/null && pwd) || { echo "no RTL folder ${RTL:-}"; echo "0 passed, 1 failed"; exit 1; }
out=${OUT:-$root/build/fields}
expect=${EXPECT:-pass}
seed=${SEED:-1}
gap=${GAP:-20}
ready=${READY:-70}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cells=$root/tests/unit/ctl/cells

# Case groups
budget="budget_zero budget_17 budget_31"
count="count_zero count_zero_blocks"
probe="size_0 size_16 size_17 size_41 size_6152 size_8128 size_8129 size_8191 llr_short llr_long reserved_header reserved_block"
sizes="size_0 size_16 size_16_first size_16_middle size_8129 size_8129_first size_8129_middle size_8191"
probe15="filler_over_one filler_equal_one filler_over_many filler_equal_many filler_edge_many filler_legal_many
  tlast_early tlast_early_header tlast_late tlast_late_one flag_block
  llr_short_two llr_long_two llr_short_half llr_long_double llr_stale
  size_39 size_40 size_6144 size_6145
  size_16_first size_16_middle size_17_first size_17_middle size_39_first size_39_middle size_40_first size_40_middle
  size_6144_first size_6144_middle size_6145_first size_6145_middle size_8128_first size_8128_middle
  size_8129_first size_8129_middle size_pair_tbs size_pair_blocks reset_core reset_apb count_zero_many
  size_40_two_ends size_48_two_ends"
intake="intake_first_3 intake_first_63 intake_reset_3 intake_reset_63 intake_status_header intake_status_reset
  intake_resync_desc_older intake_resync_llr_older"

cases=""
for word in ${CASES:-findings probe probe15}; do
  case $word in
    budget)   cases="$cases $budget" ;;
    count)    cases="$cases $count" ;;
    findings) cases="$cases $budget $count" ;;
    probe)    cases="$cases $probe" ;;
    probe15)  cases="$cases $probe15" ;;
    sizes)    cases="$cases $sizes" ;;
    intake)   cases="$cases $intake" ;;
    *)        cases="$cases $word" ;;
  esac
done

case $expect in
  pass|fail) ;;
  *) echo "EXPECT is pass or fail, not $expect"; echo "0 passed, 1 failed"; exit 1 ;;
esac

mkdir -p "$out"

# Sources. A gate-level run replaces POOL_FILES by the pool's netlist, which
# holds the partition as a black box, and adds its cell models to CELL_FILES.
partition_units="clock_gate register_queue sram_tp_1024x32 extrinsic_store hd_drain sram_sp llr_buffer
  march_test mbist_engine qpp_interleaver result_writer siso_acs siso_llr_output siso_register_file
  siso_engine step_feeder stop_unit subdecoder_control tdec_subdecoder"
pool_units="clock_mux reset_sync sync_cell apb_bridge control_registers descriptor_store hd_collector
  llr_crossbar mbist_controller beat_fifo output_reassembly reorder_buffer scheduler stream_intake tdec_pool"

default_pool=""
for name in $pool_units; do default_pool="$default_pool $rtl/$name.sv"; done
default_partition="$rtl/tdec_pkg.sv"
for name in $partition_units; do default_partition="$default_partition $rtl/$name.sv"; done

# The kit's clock gate and multiplexer models use primitives that Verilator
# rejects, so the build takes the two-state models kept with the control benches.
default_cells="$cells/sg13g2_slgcp_1.sv $cells/sg13g2_mux2_1.sv"
for model in RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist \
             RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist \
             RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal; do
  default_cells="$default_cells $kit/sg13g2_sram/verilog/$model.v"
done

{
  for file in ${PARTITION_FILES:-$default_partition} ${POOL_FILES:-$default_pool} \
              ${CELL_FILES:-$default_cells} "$here/fields_tb.sv"; do
    echo "$file"
  done
} > "$out/files.f"

# A gate-level run goes through the four-state simulator's command in
# SIMULATE, whose {top}, {files} and {plusargs} are filled in per case; the
# RTL is built once with Verilator.
if [ -n "${SIMULATE:-}" ]; then
  { echo "+define+FUNCTIONAL"; cat "$out/files.f"; } > "$out/simulate.f"
else
  ${VERILATOR:-verilator} --binary --timing --assert --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
    --top-module fields_tb -Mdir "$out/obj" -o fields_tb -f "$out/files.f" \
    > "$out/build.log" 2>&1 || { tail -40 "$out/build.log"; echo "0 passed, 1 failed"; exit 1; }
fi

# Runs. A failed assertion of the RTL is counted and the run goes on, so
# that a probe's effect on later TBs is still seen; the verdict is the
# bench's own. With EXPECT=fail a case passes only when the bench ran to its
# end and reported a mismatch, so a crash or a missing case still fails.
# A case that fails on purpose in a run that expects a pass is listed in
# signoff/pending as fields.NAME, which leaves it open. A listed case that
# passes fails the run, so that its row is taken out.
pending=${PENDING:-$root/signoff/pending}
listed() {
  [ "$expect" = pass ] && [ -f "$pending" ] && grep -q "^fields\.$1[[:space:]]" "$pending"
}

failures=0
open=0
total=0
for name in $cases; do
  total=$((total + 1))
  log=$out/$name.log
  if [ ! -f "$root/tests/cases/$name/summary.txt" ]; then
    echo "FAIL $name (no such case)"
    failures=$((failures + 1))
    continue
  fi
  plusargs="+case=$root/tests/cases/$name +seed=$seed +gap=$gap +ready=$ready ${PLUSARGS:-}"
  if [ -n "${SIMULATE:-}" ]; then
    eval "$(echo "$SIMULATE" | sed -e "s|{top}|fields_tb|" -e "s|{files}|-f $out/simulate.f|" -e "s|{plusargs}|$plusargs|")" \
      > "$log" 2>&1
    status=$?
  else
    "$out/obj/fields_tb" $plusargs +verilator+seed+"$seed" +verilator+error+limit+1000000 > "$log" 2>&1
    status=$?
  fi
  verdict=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -1 | sed 's/ case [^ ]*//')
  kinds=$(grep -m 1 "^errors: " "$log" | sed 's/^errors: //')
  [ -n "$kinds" ] && verdict="$verdict [$kinds]"
  assertions=$(grep -c -i "assertion failed" "$log")
  first=$(grep -m 1 "Assertion failed" "$log" | sed 's/.*Assertion failed in \([^:]*\):.*/, first in \1/')
  first=${first:-$(grep -m 1 "assertion failed" "$log" | sed 's/^ERROR: \([^:]*\):.*/, first in \1/')}

  # The four-state simulator ends with status 1 after a failed assertion,
  # which the run counts as for Verilator.
  if [ -n "${SIMULATE:-}" ] && [ $status -eq 1 ] && [ "$assertions" -gt 0 ] && [ -n "$verdict" ]; then
    status=0
  fi
  case "$expect:$status:$verdict" in
    pass:0:"BENCH PASS"*) result=PASS ;;
    fail:0:"BENCH FAIL"*) result=PASS ;;
    *)                    result=FAIL ;;
  esac
  if listed "$name"; then
    if [ $result = FAIL ]; then
      result=OPEN
      open=$((open + 1))
    else
      result=FAIL
      verdict="$verdict, but fields.$name is listed in signoff/pending"
    fi
  fi
  echo "$result $name: ${verdict:-no verdict, exit $status}, $assertions RTL assertion failures$first"
  if [ $result = FAIL ]; then
    failures=$((failures + 1))
    grep -m 3 "^ERROR" "$log"
    echo "  see $log"
  fi
done

echo "$((total - failures - open)) passed, $failures failed, $open open"
[ $failures -eq 0 ] && [ $total -gt 0 ]
