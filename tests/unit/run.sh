#!/bin/sh
# Unit tests of slice_thresh and slice_filter (LINES = 2 and 4) on the
# model's vectors. Usage: tests/unit/run.sh [build folder] [plusargs], for
# example +vectors=FILE or +thresholds=FILE to run another copy.
root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/filter_unit
if [ $# -gt 0 ]; then
  build=$1
  shift
fi
mkdir -p "$build"
cd "$root" || exit 1

# An unconnected port would float silently, so PINMISSING stops the build
flags="--binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -Wwarn-PINMISSING -Werror-PINMISSING -j 2"
filter_sources="rtl/dbf_pkg.sv rtl/slice_filter.sv rtl/slice_filter_gradient.sv rtl/slice_filter_sums.sv
  rtl/slice_filter_decide.sv rtl/slice_filter_taps.sv rtl/slice_filter_clip.sv rtl/slice_filter_lane.sv"
failed=0

if verilator $flags --top-module thresh_tb -Mdir "$build/thresh" -o thresh_tb \
    rtl/dbf_pkg.sv rtl/slice_thresh.sv tests/unit/thresh_tb.sv > "$build/thresh_build.log" 2>&1; then
  "$build/thresh/thresh_tb" "$@" || failed=1
else
  echo "FAIL thresh_tb does not build, see $build/thresh_build.log"
  failed=1
fi

for lines in 2 4; do
  # shellcheck disable=SC2086
  if verilator $flags --top-module filter_tb -GLINES=$lines -Mdir "$build/filter$lines" -o filter_tb \
      $filter_sources tests/unit/filter_tb.sv > "$build/filter${lines}_build.log" 2>&1; then
    "$build/filter$lines/filter_tb" "$@" || failed=1
  else
    echo "FAIL filter_tb LINES=$lines does not build, see $build/filter${lines}_build.log"
    failed=1
  fi
done

if [ $failed -ne 0 ]; then
  echo "FAIL unit tests"
  exit 1
fi
echo "PASS unit tests"
