#!/bin/bash
# Builds and runs the unit testbench of the slice front end with Verilator.
# Usage: tests/unit/front_run.sh [BUILD_DIR]
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${1:-$root/build/front/unit}
mkdir -p "$build"

files="rtl/dbf_pkg.sv rtl/clock_gate.sv rtl/mem_tp_128x64.sv rtl/mem_sp_64x28.sv
       models/fakeregfile_128x64.v models/fakeram7_64x28.v
       rtl/slice_cfg.sv rtl/slice_in.sv rtl/slice_dec_chain.sv rtl/slice_dec.sv tests/unit/front_tb.sv"
sources=""
for f in $files; do sources="$sources $root/$f"; done

if ! timeout 900 verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
    --top-module front_tb -Mdir "$build/front_tb" -j 3 $sources > "$build/front_tb.build.log" 2>&1; then
  echo "front_tb: FAIL (build, see $build/front_tb.build.log)"
  exit 1
fi

failed=0
for run in plain stall; do
  log=$build/front_tb.$run.log
  args=""
  [ "$run" = stall ] && args="+stall"
  timeout 900 "$build/front_tb/Vfront_tb" $args > "$log" 2>&1
  grep -E '^(ERROR|PASS|FAIL)' "$log" | head -20
  if grep -q "^PASS " "$log" && ! grep -q -E "^(ERROR|FAIL)" "$log"; then
    echo "front_tb $run: PASS"
  else
    echo "front_tb $run: FAIL (see $log)"
    failed=$((failed + 1))
  fi
done
[ "$failed" -eq 0 ]
