#!/usr/bin/env bash
# Runs each CI step in order and prints one result line a step and the totals
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  if "$@"; then
    echo "ci step $name: PASS"
    passed=$((passed + 1))
  else
    echo "ci step $name: FAIL"
    failed=$((failed + 1))
  fi
}

step tools bash scripts/check_tools.sh
step function make ci-function
step proof make check-shift-write check-shift-write-fault
step eco1 make ci-eco1
step spare make ci-spare
step eco2 make ci-eco2
step place make place
if [ -f build/flow/results/asap7/txe/base/3_place.odb ]; then
  step early make ci-early
  step checks make checks-placed check-upf-fault
  step spare-check make spare-ci
  step mask-check make eco2-masks-ci
else
  echo "ci step early: FAIL (no placed database)"
  echo "ci step checks: FAIL (no placed database)"
  echo "ci step spare-check: FAIL (no placed database)"
  echo "ci step mask-check: FAIL (no placed database)"
  failed=$((failed + 4))
fi

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
