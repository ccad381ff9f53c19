#!/bin/bash
# The CI's steps: sign-off's function checks in the background, the layout steps in the foreground,
# each step counted, and the summary line at the end.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
missed=""

run_step() {
  echo "== $1"
  if make --no-print-directory "$1"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    missed="$missed $1"
  fi
}

# Function checks of both levels side by side, beside the layout steps, on the machine's 15 cores: four
# for the partition's bench and coverage, seven for the top's, whose mutants take longest, and four for
# the layout.
for level in rx_module:4 d2drx:7; do
  ( make --no-print-directory function-${level%:*} FUNCTION_THREADS=${level#*:} > build/ci/function_${level%:*}.log 2>&1
    echo $? > build/ci/function_${level%:*}.status ) &
done

for step in model-selftest reset-check reset-check-selftest ci-flow ci-flow-selftest rx_module-equivalence \
    rx_module-check rx_module-check-selftest early; do
  run_step "$step"
done

wait
for level in rx_module d2drx; do
  echo "== function-$level"
  cat build/ci/function_$level.log
  if [ "$(cat build/ci/function_$level.status)" = 0 ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    missed="$missed function-$level"
  fi
done

[ -z "$missed" ] || echo "failed steps:$missed"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
