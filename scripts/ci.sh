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

# function checks, one level after the other, beside the layout steps
( make --no-print-directory function > build/ci/function.log 2>&1; echo $? > build/ci/function.status ) &
function_job=$!

for step in model-selftest reset-check reset-check-selftest ci-flow ci-flow-selftest rx_module-equivalence \
    rx_module-check rx_module-check-selftest early; do
  run_step "$step"
done

wait "$function_job"
echo "== function"
cat build/ci/function.log
if [ "$(cat build/ci/function.status)" = 0 ]; then
  passed=$((passed + 1))
else
  failed=$((failed + 1))
  missed="$missed function"
fi

[ -z "$missed" ] || echo "failed steps:$missed"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
