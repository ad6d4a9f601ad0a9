#!/usr/bin/env bash
# =============================================================================
# openroad_threads.sh : a flow stage's openroad session at its pinned thread
# count, or no session at all
# =============================================================================

# Usage: scripts/openroad_threads.sh THREADS OPENROAD_ARGS...
# Runs 'openroad -no_init -threads THREADS OPENROAD_ARGS...'. openroad takes
# at most as many threads as the machine has processors, whatever -threads
# asks for, and a layout repeats exactly only at a fixed thread count (the
# detailed router's results change with it, and at 8 threads instead of 12
# the partition's global-route database already differs in its bytes). So
# the session is started only where openroad grants the full count that the
# flow pins; elsewhere the stage fails here, before it writes anything, with
# the counts named. make threads-fault asks for one thread more than the
# machine has processors, where this must refuse.
set -Eeuo pipefail

if [[ $# -lt 2 || ! $1 =~ ^[1-9][0-9]*$ ]]; then
  echo "usage: $0 THREADS OPENROAD_ARGS..." >&2
  exit 2
fi
threads=$1
shift

here=$(cd "$(dirname "${BASH_SOURCE[0]}")" && pwd)
probe=$(openroad -no_init -threads "$threads" -exit "$here/thread_count.tcl" 2>&1) || {
  echo "openroad_threads: the thread probe failed:" >&2
  echo "$probe" >&2
  exit 1
}
granted=$(sed -n 's/^threads granted: \([0-9][0-9]*\)$/\1/p' <<< "$probe")
if [[ -z $granted ]]; then
  echo "openroad_threads: no thread count in the probe's output:" >&2
  echo "$probe" >&2
  exit 1
fi
if (( granted != threads )); then
  echo "openroad_threads: this stage is pinned to $threads threads, and openroad grants $granted on this machine" \
    "($(getconf _NPROCESSORS_ONLN) processors online). The layout is known to repeat only at the pinned count," \
    "so the stage does not run. Build on a machine with at least $threads processors." >&2
  exit 1
fi
exec openroad -no_init -threads "$threads" "$@"
