#!/usr/bin/env bash
# Landing checks

set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

# run one step and keep the count
step() {
  local name=$1
  shift
  echo "=== ${name}: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== ${name}: passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("${name}")
    echo "=== ${name}: FAILED in $((SECONDS - start)) s"
  fi
}

step function make --no-print-directory function-ci
step function-b1 make --no-print-directory function-ci-b1
step synthesis make --no-print-directory synth
step placement make --no-print-directory ci-place
step early make --no-print-directory early-place
step early-b0 make --no-print-directory early-place-b0
step floorplan-check-bad-input make --no-print-directory check-floorplan-bad

echo
for name in "${failures[@]}"; do
  echo "failed step: ${name}"
done
echo "${passed} passed, ${failed} failed"
[ "${failed}" -eq 0 ]
