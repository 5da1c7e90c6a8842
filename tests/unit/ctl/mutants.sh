#!/bin/sh
# ---------------------------------------------------------------------------
# mutants.sh : deliberate design bugs that the unit benches must catch
# ---------------------------------------------------------------------------

set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
work=$root/build/ctl/mutants
caught=0
missed=0

# Each mutant copies rtl/, applies one perl substitution to one file and
# runs one bench case, which must then fail.
mutant() {
  name=$1
  file=$2
  edit=$3
  bench=$4
  shift 4
  dir=$work/$name
  rm -rf "$dir"
  mkdir -p "$dir"
  cp -r "$root/rtl" "$dir/rtl"
  perl -0pi -e "$edit" "$dir/rtl/$file"
  if cmp -s "$root/rtl/$file" "$dir/rtl/$file"; then
    echo "NOT APPLIED $name"
    missed=$((missed + 1))
    return
  fi
  RTL=$dir/rtl OUT=$dir/build timeout 900 "$root/tests/unit/ctl/run.sh" "$bench" "$@" > "$dir/run.log" 2>&1
  status=$?
  case "$*" in
    *collide*|*guard*)
      # These cases break a wrapper rule on purpose; the bug is caught when
      # the wrapper assertion stays silent.
      grep -qE "Assertion failed|BIST_EN change|in one cycle" "$dir/run.log" && verdict=missed || verdict=caught ;;
    *)
      [ $status -eq 0 ] && grep -q "^UNIT PASS" "$dir/run.log" && verdict=missed || verdict=caught ;;
  esac
  if [ $verdict = missed ]; then
    echo "MISSED $name ($bench $*)"
    missed=$((missed + 1))
  else
    echo "caught $name ($bench $*): $(grep -m1 -E 'CHECK FAIL|Assertion|ERROR|UNIT FAIL|UNIT PASS' "$dir/run.log")"
    caught=$((caught + 1))
  fi
}

# March sequencer
mutant no_compare          march_test.sv  's/mismatch\[m\] = expect_valid/mismatch[m] = 1'"'"'b0 \&\& expect_valid/' mbist_engine_tb +fault=1
mutant solid_only          march_test.sv  's/          pattern\[j\] = 1.b1;/          pattern[j] = 1'"'"'b0;/' mbist_engine_tb +fault=5
mutant no_enable_guard     march_test.sv  's/state      <= STATE_ENABLE;/state      <= STATE_RUN;/' mbist_engine_tb +fault=0
mutant early_disable       march_test.sv  's/DRAIN_CYCLES    = RDATA_DELAY \+ 2/DRAIN_CYCLES    = 1/' mbist_engine_tb +fault=0
mutant short_latency       march_test.sv  's/COMPARE_STAGE   = RDATA_DELAY \+ 1/COMPARE_STAGE   = RDATA_DELAY/' mbist_engine_tb +fault=0
mutant no_down_elements    march_test.sv  's/assign descending         = /assign descending         = 1'"'"'b0 \&\& /' mbist_engine_tb +fault=0

# Engine and controller
mutant restart_while_busy  mbist_engine.sv     's/assign start_accepted = bist_start & ~bist_busy;/assign start_accepted = bist_start;/' mbist_engine_tb +fault=0
mutant ignore_dead         mbist_controller.sv 's/partition_bist_fail \| ~seen_mask/partition_bist_fail/' mbist_controller_tb
mutant skip_partitions     mbist_controller.sv 's/ && partition_bist_busy == .0;/;/' mbist_controller_tb
mutant no_clear            mbist_controller.sv 's/bist_clear <= finished;/bist_clear <= 1'"'"'b0;/' mbist_controller_tb

# APB bridge
mutant no_settle_state     apb_bridge.sv 's/state       <= STATE_SETTLE;/state       <= STATE_IDLE;/' apb_link_tb +seed=1
mutant no_wait_core_reset  apb_bridge.sv 's/          if \(core_down\) begin/          if (1'"'"'b0) begin/' apb_link_tb +seed=1
mutant no_four_phase       apb_bridge.sv 's/settled && !acknowledge_sync\) begin/settled) begin/' apb_link_tb +seed=4 +slow_core
mutant short_settle        apb_bridge.sv 's/SETTLE_CYCLES = 32;/SETTLE_CYCLES = 4;/' apb_link_tb +seed=4 +slow_core
mutant error_as_okay       apb_bridge.sv 's/apb_pslverr  <= link_error;/apb_pslverr  <= 1'"'"'b0;/' apb_link_tb +seed=1

# Registers
mutant unmapped_okay       control_registers.sv 's/default:          address_mapped = 1.b0;/default:          address_mapped = 1'"'"'b1;/' apb_link_tb +seed=1
mutant readonly_writable   control_registers.sv 's/\(write_q && !address_writable\)/1'"'"'b0/' apb_link_tb +seed=1
mutant start_not_idle      control_registers.sv 's/if \(intake_idle && pool_idle && !bist_busy\)/if (pool_idle \&\& !bist_busy)/' apb_link_tb +seed=1
mutant start_pool_busy     control_registers.sv 's/if \(intake_idle && pool_idle && !bist_busy\)/if (intake_idle \&\& !bist_busy)/' apb_link_tb +seed=1
mutant release_at_launch   control_registers.sv 's/bist_state <= BIST_RUN;/bist_state <= BIST_RUN;\n          quiesce_request <= 1'"'"'b0;/' apb_link_tb +seed=1
mutant no_ack_wait         control_registers.sv 's/if \(quiesce_ack\) begin/if (1'"'"'b1) begin/' apb_link_tb +seed=1
mutant iterations_as_one   control_registers.sv 's/iteration_count \+ 32.\(count_iterations_q\)/iteration_count + 1/' apb_link_tb +seed=1
mutant scratch_no_reset    control_registers.sv 's/      scratch <= .0;\n/      scratch <= 32'"'"'h1;\n/' apb_link_tb +seed=1
mutant busy_write_okay     control_registers.sv 's/ \|\| \(bist_write && bist_state != BIST_IDLE\)//' apb_link_tb +seed=1

# Wrappers
mutant no_same_word_check  sram_tp_1024x32.sv 's/@\(posedge clk\) same_word !== 1.b1/@(posedge clk) 1'"'"'b1/' mbist_engine_tb +collide
mutant no_guard_before     sram_sp.sv         's/\n\s+\|\| \(\$past\(access_any\) && bist_en != \$past\(bist_en\)\)\)/)/' mbist_engine_tb +guard=0
mutant no_guard_change     sram_sp.sv         's/\(access_any && \(bist_en != \$past\(bist_en\) \|\| /(access_any \&\& (/' mbist_engine_tb +guard=1
mutant no_guard_after      sram_sp.sv         's/ \|\| \$past\(bist_en\) != \$past\(bist_en, 2\)//' mbist_engine_tb +guard=2
mutant bypass_inverted     reset_sync.sv      's/test_mode \? rst_n_in : second_stage/test_mode ? second_stage : rst_n_in/' wrapper_cells_tb
mutant one_stage_sync      sync_cell.sv       's/q           <= first_stage;/q           <= d;/' wrapper_cells_tb
mutant gate_ignores_test   clock_gate.sv      's/\.SCE  \(test_enable\)/.SCE  (1'"'"'b0)/' wrapper_cells_tb

echo "mutants: $caught caught, $missed missed or not applied"
[ $missed -eq 0 ]
