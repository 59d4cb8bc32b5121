#!/usr/bin/env bash
# Landing checks

set -uo pipefail
cd "$(dirname "$0")/.."

# threads of the two lanes
# The bench lane and the layout lane share nothing, so they run side by side. The layout lane
# takes fewer threads, so that the two stay within the machine's cores.
bench_threads=${THREADS:-8}
layout_threads=${LAYOUT_THREADS:-6}
results=$(mktemp -d)

# run one step and write its verdict
step() {
  local name=$1
  shift
  echo "=== ${name}: $*"
  local start=$SECONDS
  if "$@"; then
    echo "=== ${name}: passed in $((SECONDS - start)) s"
    echo passed > "${results}/${name}"
  else
    echo "=== ${name}: FAILED in $((SECONDS - start)) s"
    echo failed > "${results}/${name}"
  fi
}

# the benches of both revisions' RTL
bench_lane() {
  step function make --no-print-directory function-ci THREADS="${bench_threads}"
  step function-b1 make --no-print-directory function-ci-b1 THREADS="${bench_threads}"
}

# synthesis, placement and the early sign-off
layout_lane() {
  step synthesis make --no-print-directory synth THREADS="${layout_threads}"
  step placement make --no-print-directory ci-place THREADS="${layout_threads}"
  step early make --no-print-directory early-place THREADS="${layout_threads}"
  step early-b0 make --no-print-directory early-place-b0 THREADS="${layout_threads}"
  step floorplan-check-bad-input make --no-print-directory check-floorplan-bad
}

# run both lanes, each line marked with its lane
bench_lane 2>&1 | sed -u 's/^/[bench] /' &
bench_pid=$!
layout_lane 2>&1 | sed -u 's/^/[layout] /' &
layout_pid=$!
wait "${bench_pid}" "${layout_pid}"

# count the verdicts
# A step that left no verdict has failed.
passed=0
failed=0
echo
for name in function function-b1 synthesis placement early early-b0 floorplan-check-bad-input; do
  verdict=$(cat "${results}/${name}" 2>/dev/null || echo missing)
  if [ "${verdict}" = passed ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "failed step: ${name} (${verdict})"
  fi
done
rm -rf "${results}"
echo "${passed} passed, ${failed} failed"
[ "${failed}" -eq 0 ]
