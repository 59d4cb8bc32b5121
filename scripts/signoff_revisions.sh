#!/usr/bin/env bash
# Sign-off of every revision

set -uo pipefail
cd "$(dirname "$0")/.."

build=${BUILD:-build}
design=${DESIGN:-kerf_epc}
threads=${THREADS:-8}
record=${RECORD:-}
logs=$build/signoff
mkdir -p "$logs"
rm -f "$logs"/*.status

# print a line with the time
note() {
  echo "signoff: $(date +%H:%M:%S) $*"
}

# run one make target into a log, and keep its exit status
run() {
  local name=$1
  shift
  note "$name started"
  make --no-print-directory "$@" > "$logs/$name.log" 2>&1
  local status=$?
  echo "$status" > "$logs/$name.status"
  note "$name ended with exit status $status"
  return "$status"
}

# sign-off parasitics of a layout, in a folder of their own
# A whole sign-off empties its folder when it starts, so the next revision's ECO reads a copy that
# a run of the parasitics check alone extracts. It is the same extraction, and the same SPEF.
parasitics() {
  local name=$1 config=$2
  shift 2
  note "$name parasitics started"
  signoff run "$config" "$@" --only parasitics -j "$threads" --out "$logs/${name}_start" \
    > "$logs/${name}_parasitics.log" 2>&1
  if [ ! -f "$logs/${name}_start/parasitics/SS.spef" ]; then
    note "$name parasitics FAILED, see $logs/${name}_parasitics.log"
    return 1
  fi
  note "$name parasitics ended"
}

# wait for the sign-off that runs in the background
# One whole sign-off runs at a time, beside the next revision's ECO, to keep memory within the
# machine's.
signoff_pid=
wait_signoff() {
  if [ -n "$signoff_pid" ]; then
    wait "$signoff_pid"
    signoff_pid=
  fi
}

# A0 sign-off beside the first B0 round
parasitics a0 "signoff/$design.toml" || exit 1
run a0 a0-signoff THREADS="$threads" RECORD="$record" &
signoff_pid=$!
run b0-eco b0-round ROUND=1 THREADS="$threads" B0_START_PARASITICS="$logs/a0_start/parasitics" || { wait_signoff; exit 1; }

# B0 sign-off beside the B1 ECO
wait_signoff
run b0 b0-signoff ROUND=1 THREADS="$threads" RECORD="$record" &
signoff_pid=$!
run b1-eco b1-build THREADS="$threads" || { wait_signoff; exit 1; }
parasitics b1 "signoff/${design}_b1.toml" || { wait_signoff; exit 1; }

# B1 sign-off beside the C0 rounds
wait_signoff
run b1 b1-signoff THREADS="$threads" RECORD="$record" &
signoff_pid=$!
run c0-eco c0-rounds THREADS="$threads" C0_START_PARASITICS="$logs/b1_start/parasitics" || { wait_signoff; exit 1; }

# C0 sign-off
wait_signoff
run c0 c0-signoff THREADS="$threads" RECORD="$record"

# the verdicts
failed=0
for revision in a0 b0 b1 c0; do
  status=$(cat "$logs/$revision.status" 2>/dev/null || echo missing)
  verdict=$(grep -h '^SIGNOFF' "$logs/$revision.log" 2>/dev/null | tail -n 1)
  note "$revision: ${verdict:-no verdict}, exit status $status"
  [ "$status" = 0 ] || failed=1
done
if [ "$failed" != 0 ]; then
  note "FAIL"
  exit 1
fi
note "PASS, A0, B0, B1 and C0 with every own check"
