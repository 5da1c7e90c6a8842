#!/bin/sh
# ---------------------------------------------------------------------------
# run.sh : build and run the engine unit testbench for each window
# ---------------------------------------------------------------------------

set -e

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=${SISO_UNIT_DIR:-$root/build/siso/unit}
windows=${SISO_WINDOWS:-"16 20 24"}
rtl=${SISO_RTL_DIR:-$root/rtl}

mkdir -p "$work"
status=0

for window in $windows; do
  vectors="$work/vectors_w$window.txt"
  python3 "$here/make_vectors.py" --window "$window" --output "$vectors"

  ${VERILATOR:-verilator} --binary --timing -j 4 -Wno-fatal -Wno-lint \
    -GWINDOW="$window" --top-module siso_engine_tb \
    -Mdir "$work/obj_w$window" -o siso_engine_tb \
    "$rtl/tdec_pkg.sv" "$rtl/siso_register_file.sv" "$rtl/siso_acs.sv" \
    "$rtl/siso_llr_output.sv" "$rtl/siso_engine.sv" "$here/siso_engine_tb.sv" \
    > "$work/build_w$window.log" 2>&1 || { cat "$work/build_w$window.log"; exit 1; }

  if ! "$work/obj_w$window/siso_engine_tb" +vectors="$vectors" > "$work/run_w$window.log" 2>&1; then
    status=1
  fi
  grep -E "MISMATCH|SISO UNIT" "$work/run_w$window.log" || true
done

exit $status
