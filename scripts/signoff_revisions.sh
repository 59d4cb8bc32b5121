#!/usr/bin/env bash
# Sign-off of every level

set -uo pipefail
cd "$(dirname "$0")/.."

build=${BUILD:-build}
design=${DESIGN:-kerf_epc}
threads=${THREADS:-8}
record=${RECORD:-}
logs=$build/signoff
stages=$logs/stages.txt
mkdir -p "$logs"
rm -f "$logs"/*.status
: > "$stages"

# print a line with the time, and keep it for the run record
note() {
  echo "signoff: $(date +%H:%M:%S) $*" | tee -a "$stages"
}

# run a command in one of two job slots, with its output in a log
# A router takes up to 17 GB and a whole sign-off up to 12 GB, so two such jobs fit in the
# machine's memory and a third does not: beside a sign-off and the B1 ECO's router, the compact
# flow's router was killed for want of memory (run 33). Every make and sign-off therefore waits
# for a free slot. The command runs in the background so that a stop signal reaches the script at
# once.
slots=${SLOTS:-2}
in_slot() {
  local name=$1 log=$2
  shift 2
  local waiting=0 slot status
  while true; do
    for slot in $(seq 1 "$slots"); do
      flock -n -E 200 "$logs/slot$slot.lock" bash -c '
        echo "signoff: $(date +%H:%M:%S) $1 started in slot $2" | tee -a "$3"
        log=$4
        shift 4
        exec "$@" > "$log" 2>&1' _ "$name" "$slot" "$stages" "$log" "$@" &
      wait $!
      status=$?
      if [ "$status" != 200 ]; then
        return "$status"
      fi
    done
    if [ "$waiting" = 0 ]; then
      note "$name waiting for a free slot"
      waiting=1
    fi
    sleep 10
  done
}

# run one make target in a slot, and keep its exit status
run() {
  local name=$1
  shift
  in_slot "$name" "$logs/$name.log" make --no-print-directory "$@"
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
  in_slot "$name parasitics" "$logs/${name}_parasitics.log" \
    signoff run "$config" "$@" --only parasitics -j "$threads" --out "$logs/${name}_start"
  if [ ! -f "$logs/${name}_start/parasitics/SS.spef" ]; then
    echo 1 > "$logs/${name}_parasitics.status"
    note "$name parasitics FAILED, see $logs/${name}_parasitics.log"
    return 1
  fi
  note "$name parasitics ended"
}

# list the processes this run started, at any depth
run_processes() {
  ps -e -o pid=,ppid= | awk -v root=$$ '
    { parent[$1] = $2 }
    END {
      inside[root] = 1
      do {
        added = 0
        for (pid in parent)
          if (!(pid in inside) && (parent[pid] in inside)) { inside[pid] = 1; added = 1 }
      } while (added)
      for (pid in inside) if (pid != root) print pid
    }'
}

# end every process of this run when the run is stopped
# A background make ignores an interrupt from the terminal, so each is ended by its id.
stop() {
  note "stopped, ending the processes of this run"
  kill $(run_processes) 2>/dev/null
  exit 130
}
trap stop INT TERM

# sample this run's memory once a minute
# Each sample adds up the proportional set size (Pss) of the script and every process under it, so
# that pages two processes share count once and other work on the machine counts not at all.
memory=$logs/memory.txt
interval=${MEMORY_INTERVAL:-60}
echo "# time, GB in use by the processes of this run (sum of Pss)" > "$memory"
sample_memory() {
  while kill -0 $$ 2>/dev/null; do
    local files
    files=$(run_processes | sed 's|.*|/proc/&/smaps_rollup|')
    echo "$(date +%H:%M:%S) $(cat /proc/$$/smaps_rollup $files 2>/dev/null \
      | awk '/^Pss:/ { kb += $2 } END { printf "%.2f", kb / 1048576 }')" >> "$memory"
    sleep "$interval"
  done
}
sample_memory > /dev/null 2>&1 &
sampler_pid=$!

note "make signoff started on $(date +%F), $threads threads for each job"

# the compact derivative: the B1 netlist, its own flow, then its sign-off
# It reads no revision's database, so it takes the second slot beside the A0 flow from the start,
# and its sign-off takes whichever slot frees first once its flow ends.
compact_level() {
  run b1-synth b1-synth || return
  run compact-build compact-build THREADS="$threads" || return
  run compact compact-signoff THREADS="$threads" RECORD="$record"
}
compact_level &
compact_pid=$!

# wait for the sign-off that runs in the background
# One whole sign-off of a revision runs at a time, beside the next revision's ECO, to keep memory
# within the machine's.
signoff_pid=
wait_signoff() {
  if [ -n "$signoff_pid" ]; then
    wait "$signoff_pid"
    signoff_pid=
  fi
}

# the revisions: A0's flow, then each sign-off beside the next ECO
# An ECO that fails stops the revisions after it. A sign-off that fails stops nothing.
revisions() {
  run a0-build final THREADS="$threads" || return

  # A0 sign-off beside the first B0 round
  parasitics a0 "signoff/$design.toml" || return
  run a0 a0-signoff THREADS="$threads" RECORD="$record" &
  signoff_pid=$!
  run b0-eco b0-round ROUND=1 THREADS="$threads" B0_START_PARASITICS="$logs/a0_start/parasitics" || return

  # B0 sign-off beside the B1 ECO
  # The compact level makes the B1 netlist first. Wait for it, so that two makes never build it at once.
  wait_signoff
  run b0 b0-signoff ROUND=1 THREADS="$threads" RECORD="$record" &
  signoff_pid=$!
  while [ ! -f "$logs/b1-synth.status" ] && kill -0 "$compact_pid" 2>/dev/null; do
    sleep 10
  done
  run b1-eco b1-build THREADS="$threads" || return
  parasitics b1 "signoff/${design}_b1.toml" || return

  # B1 sign-off beside the C0 rounds
  wait_signoff
  run b1 b1-signoff THREADS="$threads" RECORD="$record" &
  signoff_pid=$!
  run c0-eco c0-rounds THREADS="$threads" C0_START_PARASITICS="$logs/b1_start/parasitics" || return

  # C0 sign-off
  wait_signoff
  run c0 c0-signoff THREADS="$threads" RECORD="$record"
}
revisions
wait_signoff
wait "$compact_pid"

# the peak memory of this run
kill "$sampler_pid" 2>/dev/null
note "$(awk -v samples="$memory" '!/^#/ && (time == "" || $2 > peak) { peak = $2; time = $1 }
  END {
    if (time == "") printf "no memory sample in %s", samples
    else printf "peak memory of this run %.1f GB at %s, samples in %s", peak, time, samples
  }' "$memory")"

# the stages that failed before a sign-off
for status_file in "$logs"/*.status; do
  [ -f "$status_file" ] || continue
  stage=$(basename "$status_file" .status)
  case $stage in
    a0 | b0 | b1 | c0 | compact) ;;
    *) [ "$(cat "$status_file")" = 0 ] || note "$stage failed, see $logs/$stage.log" ;;
  esac
done

# the verdicts
failed=0
for level in a0 b0 b1 c0 compact; do
  if [ ! -f "$logs/$level.status" ]; then
    note "$level: not run, a stage before its sign-off failed"
    failed=1
    continue
  fi
  status=$(cat "$logs/$level.status")
  verdict=$(grep -h '^SIGNOFF' "$logs/$level.log" 2>/dev/null | tail -n 1)
  note "$level: ${verdict:-no verdict}, exit status $status"
  [ "$status" = 0 ] || failed=1
done
if [ "$failed" != 0 ]; then
  note "FAIL"
  exit 1
fi
note "PASS, A0, B0, B1, C0 and the compact derivative with every own check"
