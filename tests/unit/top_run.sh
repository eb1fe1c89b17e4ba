#!/bin/bash
# Builds and runs the unit testbenches of the top logic with Verilator.
# Usage: tests/unit/top_run.sh [BUILD_DIR]
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${1:-$root/build/top/unit}
mkdir -p "$build"

declare -A sources
sources[top_cmd_tb]="rtl/top_cmd.sv rtl/top_cmd_fifo.sv rtl/clock_gate.sv"
sources[top_merge_tb]="rtl/top_merge.sv rtl/top_merge_tap.sv rtl/top_merge_stage.sv rtl/top_fbw.sv rtl/clock_gate.sv"

passed=0
failed=0
for bench in top_cmd_tb top_merge_tb; do
  files="$root/tests/unit/$bench.sv"
  for f in ${sources[$bench]}; do files="$files $root/$f"; done
  log=$build/$bench.log
  if ! timeout 900 verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
      --top-module "$bench" -Mdir "$build/$bench" -j 2 $files > "$build/$bench.build.log" 2>&1; then
    echo "$bench: FAIL (build, see $build/$bench.build.log)"
    failed=$((failed + 1))
    continue
  fi
  timeout 900 "$build/$bench/V$bench" > "$log" 2>&1
  grep -E '^(ERROR|FIGURE)' "$log" | head -20
  if grep -q "^PASS " "$log" && ! grep -q -E "^(ERROR|FAIL)" "$log"; then
    echo "$bench: PASS"
    passed=$((passed + 1))
  else
    echo "$bench: FAIL (see $log)"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
