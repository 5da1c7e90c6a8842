#!/bin/sh
# ---------------------------------------------------------------------------
# run.sh : sign-off mutant survivors against their kill tests
# ---------------------------------------------------------------------------

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/survivors
work=${OUT:-$root/build/survivors}

# Each survivor of the sign-off draw, its patch and the test that must fail
# on it. A test is a bench script and its argument:
#   blocks BENCH        tests/unit/blocks/run.sh BENCH
#   subdecoder CASE     tests/unit/subdecoder/run.sh with that case
#   siso WINDOW         tests/unit/siso/run.sh at that window
survivors="
partition_0_collision_compare   blocks     extrinsic_store_tb
partition_19_queue_pop          blocks     extrinsic_store_tb
partition_7_tail_index          blocks     step_feeder_tb
partition_13_low_saturation     blocks     result_writer_tb
partition_96_bank_length        subdecoder small
pool_20_bank_address            blocks     llr_buffer_tb
pool_99_wait_count              blocks     march_test_tb
pool_105_backward_address       siso       16
"

# One survivor with a test of the caller's choice
if [ $# -eq 3 ]; then
  survivors="$1 $2 $3"
elif [ $# -ne 0 ]; then
  echo "usage: run.sh [SURVIVOR SCRIPT ARGUMENT]" >&2
  exit 2
fi

# Runs one test on the RTL in $1 with its output in $2; the status is the
# test's own.
run_test() {
  rtl=$1
  out=$2
  script=$3
  argument=$4
  mkdir -p "$out"
  case $script in
    blocks)
      RTL=$rtl OUT=$out sh "$root/tests/unit/blocks/run.sh" "$argument" ;;
    subdecoder)
      RTL=$rtl OUT=$out CASES=$argument sh "$root/tests/unit/subdecoder/run.sh" ;;
    siso)
      SISO_RTL_DIR=$rtl SISO_UNIT_DIR=$out SISO_WINDOWS=$argument sh "$root/tests/unit/siso/run.sh" ;;
    *)
      echo "unknown test script $script"
      return 2 ;;
  esac
}

failures=0
passed_tests=" "
mkdir -p "$work"
rm -f "$work/failures"

echo "$survivors" | while read -r name script argument; do
  [ -n "$name" ] || continue
  test_name="$script:$argument"
  dir=$work/$name

  # The test passes on the RTL as it stands, once per test
  case "$passed_tests" in
    *" $test_name "*) ;;
    *)
      if run_test "$root/rtl" "$work/original/$script/$argument" "$script" "$argument" \
           > "$work/original_${script}_${argument}.log" 2>&1; then
        echo "passes on the RTL: $test_name"
        passed_tests="$passed_tests$test_name "
      else
        echo "FAILS ON THE RTL: $test_name ($work/original_${script}_${argument}.log)"
        echo fail >> "$work/failures"
        continue
      fi ;;
  esac

  # The survivor's mutant, applied to a copy of the RTL
  rm -rf "$dir"
  mkdir -p "$dir"
  cp -r "$root/rtl" "$dir/rtl"
  if ! (cd "$dir" && patch -s -p1 --no-backup-if-mismatch < "$here/$name.patch") > "$dir/patch.log" 2>&1 \
     || diff -rq "$root/rtl" "$dir/rtl" > /dev/null; then
    echo "NOT APPLIED $name ($dir/patch.log)"
    echo fail >> "$work/failures"
    continue
  fi

  if run_test "$dir/rtl" "$dir/out" "$script" "$argument" > "$dir/run.log" 2>&1; then
    echo "SURVIVED $name: $test_name passes on it ($dir/run.log)"
    echo fail >> "$work/failures"
  else
    evidence=$(grep -m1 -E 'CHECK FAIL|Assertion failed|MISMATCH|ERROR' "$dir/run.log")
    [ -n "$evidence" ] || evidence=$(grep -m1 'FAIL' "$dir/run.log")
    echo "killed $name by $test_name: $evidence"
  fi
done

if [ -f "$work/failures" ]; then
  failures=$(wc -l < "$work/failures")
fi
echo "survivors: $failures not killed, or a test failing on the RTL"
[ "$failures" -eq 0 ]
