#!/usr/bin/env bash
# Landing checks

set -uo pipefail
cd "$(dirname "$0")/.."

# threads of the three lanes
# The bench, layout and compact lanes share nothing once the B1 tree is copied, so they run side
# by side. The layout and compact lanes take fewer threads, so that the three stay within the
# machine's 15 cores.
bench_threads=${THREADS:-8}
layout_threads=${LAYOUT_THREADS:-4}
compact_threads=${COMPACT_THREADS:-3}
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

# the compact derivative on B1's netlist, and the early sign-off of B1 and C0 on that netlist
compact_lane() {
  step b1-synthesis make --no-print-directory b1-synth
  step compact-placement make --no-print-directory ci-compact-place THREADS="${compact_threads}"
  step early-compact make --no-print-directory early-compact THREADS="${compact_threads}"
  step early-b1 make --no-print-directory early-b1 THREADS="${compact_threads}"
  step early-c0 make --no-print-directory early-c0 THREADS="${compact_threads}"
  step compact-floorplan-check-bad-input make --no-print-directory check-floorplan-compact-bad
}

# copy the B1 tree before the lanes
# The B1 bench and the B1 synthesis both start from this tree, and each would copy it afresh if
# it were missing, one over the other.
step b1-tree make --no-print-directory b1-tree

# run the three lanes, each line marked with its lane
bench_lane 2>&1 | sed -u 's/^/[bench] /' &
bench_pid=$!
layout_lane 2>&1 | sed -u 's/^/[layout] /' &
layout_pid=$!
compact_lane 2>&1 | sed -u 's/^/[compact] /' &
compact_pid=$!
wait "${bench_pid}" "${layout_pid}" "${compact_pid}"

# count the verdicts
# A step that left no verdict has failed.
passed=0
failed=0
echo
for name in b1-tree function function-b1 synthesis placement early early-b0 floorplan-check-bad-input \
  b1-synthesis compact-placement early-compact early-b1 early-c0 compact-floorplan-check-bad-input; do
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
