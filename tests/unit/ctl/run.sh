#!/bin/sh
# ---------------------------------------------------------------------------
# run.sh : build and run the control unit benches
# ---------------------------------------------------------------------------

set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
bench_dir=$root/tests/unit/ctl
rtl=${RTL:-$root/rtl}
four_state=${FOUR_STATE_SIM:-}
if [ -n "$four_state" ]; then
  simulator=four_state
else
  simulator=verilator
fi
out=${OUT:-$root/build/ctl/unit}/$simulator
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

sram_models="$sram/RM_IHPSG13_1P_2048x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v
  $sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v
  $sram/RM_IHPSG13_2P_1024x32_c2_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"

sources() {
  case $1 in
    mbist_engine_tb)
      echo "$bench_dir/mbist_engine_tb.sv $rtl/mbist_engine.sv $rtl/march_test.sv"
      echo "$rtl/sram_sp.sv $rtl/sram_tp_1024x32.sv $sram_models" ;;
    mbist_controller_tb)
      echo "$bench_dir/mbist_controller_tb.sv $bench_dir/partition_bist_model.sv"
      echo "$rtl/mbist_controller.sv $rtl/march_test.sv $rtl/sram_sp.sv $sram_models" ;;
    apb_link_tb)
      echo "$bench_dir/apb_link_tb.sv $bench_dir/intake_quiesce_model.sv"
      echo "$rtl/apb_bridge.sv $rtl/control_registers.sv $rtl/clock_mux.sv $rtl/reset_sync.sv $rtl/sync_cell.sv"
      echo "$bench_dir/cells/sg13g2_mux2_1.sv" ;;
    wrapper_cells_tb)
      echo "$bench_dir/wrapper_cells_tb.sv $rtl/clock_gate.sv $rtl/clock_mux.sv $rtl/reset_sync.sv $rtl/sync_cell.sv"
      echo "$bench_dir/cells/sg13g2_mux2_1.sv $bench_dir/cells/sg13g2_slgcp_1.sv" ;;
  esac
}

# Verilator builds once per bench. FOUR_STATE_SIM names the team's
# four-state simulator command instead (it takes -f FILES and --top NAME and
# compiles on every run), so then the build only writes the file list.
build() {
  mkdir -p "$out/$1"
  if [ "$simulator" = four_state ]; then
    { echo +define+FUNCTIONAL; sources "$1" | tr ' ' '\n' | grep -v '^$'; } > "$out/$1/files.f"
    return 0
  fi
  # shellcheck disable=SC2046
  verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
    --top-module "$1" -Mdir "$out/$1" -o sim $(sources "$1") > "$out/$1/build.log" 2>&1
}

simulate() {
  bench=$1
  shift
  if [ "$simulator" = four_state ]; then
    # shellcheck disable=SC2086
    (cd "$out/$bench" && $four_state -f files.f --top "$bench" "$@")
  else
    "$out/$bench/sim" "$@"
  fi
}

# Runs one case; EXPECT is pass, or assert for a case that must trip a
# wrapper assertion.
run_case() {
  bench=$1
  expect=$2
  shift 2
  log=$out/$bench/run$(echo "$*" | tr -c 'a-z0-9=' '_').log
  simulate "$bench" "$@" > "$log" 2>&1
  status=$?
  if [ "$expect" = pass ]; then
    grep -q "^UNIT PASS" "$log" && [ $status -eq 0 ] && result=PASS || result=FAIL
  else
    grep -qE "Assertion failed|BIST_EN change|in one cycle" "$log" && result=PASS || result=FAIL
  fi
  echo "$result $bench $* (expect $expect)"
  [ $result = PASS ] || failures=$((failures + 1))
}

failures=0

if [ $# -gt 0 ]; then
  bench=$1
  shift
  build "$bench" || { echo "FAIL $bench build"; exit 1; }
  simulate "$bench" "$@"
  exit $?
fi

for bench in mbist_engine_tb mbist_controller_tb apb_link_tb wrapper_cells_tb; do
  if ! build $bench; then
    echo "FAIL $bench build (see $out/$bench/build.log)"
    failures=$((failures + 1))
    continue
  fi
  case $bench in
    mbist_engine_tb)
      for fault in 0 1 2 3 4 5; do
        run_case $bench pass +fault=$fault
      done
      run_case $bench assert +collide
      for edge in 0 1 2; do
        run_case $bench assert +guard=$edge
      done ;;
    apb_link_tb)
      for seed in 1 2 3; do
        run_case $bench pass +seed=$seed
      done
      for seed in 4 5 6; do
        run_case $bench pass +seed=$seed +slow_core
      done ;;
    *)
      run_case $bench pass ;;
  esac
done

echo "unit benches: $failures failed"
exit $failures
