#!/usr/bin/env bash
# The design-rule check (flow/check_drc.py) on its two test layouts: it must
# pass the good one and fail the bad one on each of its seven faults.
set -uo pipefail
cd "$(dirname "$0")/../../.."
out=${1:-build/tests/drc}
mkdir -p "$out"
export PLATFORM_DIR=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
python=${PYTHON_EXE:-python3}
$python tests/cases/drc/make_cases.py "$out" || { echo "drc cases: cannot write the layouts"; exit 1; }
failed=0

python3 flow/check_drc.py "$out/good.gds" good "$out/good" > "$out/good.txt" 2>&1
status=$?
cat "$out/good.txt"
if [ $status -ne 0 ]; then
  echo "drc cases: FAILED: the good layout gave status $status, not 0"
  failed=1
fi

python3 flow/check_drc.py "$out/bad.gds" bad "$out/bad" > "$out/bad.txt" 2>&1
status=$?
cat "$out/bad.txt"
if [ $status -ne 1 ]; then
  echo "drc cases: FAILED: the bad layout gave status $status, not 1"
  failed=1
fi
for rule in own/M1.S.1 own/M2.S.1 own/M3.S.1 own/M2.S.2 own/M2.S.4-5 own/M3.S.3 kit/M4.AUX.3; do
  if ! grep -q "^MISS $rule " "$out/bad.txt"; then
    echo "drc cases: FAILED: the bad layout's $rule fault was not found"
    failed=1
  fi
done
[ $failed -eq 0 ] && echo "drc cases: passed"
exit $failed
