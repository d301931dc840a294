#!/usr/bin/env bash
# Runs each CI step and prints one result line a step and the totals
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  local start=$(date +%s)
  if "$@"; then
    echo "ci step $name: PASS ($(( $(date +%s) - start )) s)"
    passed=$((passed + 1))
  else
    echo "ci step $name: FAIL ($(( $(date +%s) - start )) s)"
    failed=$((failed + 1))
  fi
}

step tools bash scripts/check_tools.sh

# The function checks run beside the flow: four threads for the
# simulations, ten for synthesis and placement
mkdir -p build
function_start=$(date +%s)
make ci-function NUM_CORES=4 > build/ci_function.log 2>&1 &
function_pid=$!

step place make place NUM_CORES=10

echo "=== function: make ci-function (beside the flow)"
if wait $function_pid; then
  cat build/ci_function.log
  echo "ci step function: PASS (finished $(( $(date +%s) - function_start )) s after its start)"
  passed=$((passed + 1))
else
  cat build/ci_function.log
  echo "ci step function: FAIL"
  failed=$((failed + 1))
fi

step proof make check-shift-write check-shift-write-fault
step gate-checks make gate-checks

if [ -f build/flow/results/asap7/txe/base/3_place.odb ]; then
  step early make ci-early
  step checks make checks-placed check-upf-fault
  step spare-check make spare-ci
else
  for name in early checks spare-check; do
    echo "ci step $name: FAIL (no placed database)"
  done
  failed=$((failed + 3))
fi

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
