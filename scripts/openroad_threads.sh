#!/usr/bin/env bash
# =============================================================================
# openroad_threads.sh : a flow stage's openroad session, pinned and placed
# =============================================================================

# Usage: scripts/openroad_threads.sh THREADS OPENROAD_ARGS...
# Runs 'openroad -no_init -threads THREADS OPENROAD_ARGS...' with the
# flow's scripts and constraints taken from a copy whose path depends only
# on their content. Two things besides the inputs change a layout:
#
# - openroad takes at most as many threads as the machine has processors,
#   whatever -threads asks for, and its multi-threaded stages are only
#   known to repeat a layout at a fixed thread count. So the session is
#   started only where openroad grants the full count that the flow pins.
#   Elsewhere the stage fails here, before it writes anything, with the
#   counts named. make threads-fault asks for one thread more than the
#   machine has processors, where this must refuse.
# - The partition's global-route stage gave other route guides from the
#   same database when its scripts were named by a path of another length
#   (run repeat-1), so the layout followed the checkout folder. The
#   session therefore runs in /tmp/mrs-flow-HASH, a copy of the files
#   that the stages read (flow/*.tcl, constraints/*.sdc,
#   scripts/targets/*.tcl and the thread probe), named by their content,
#   with MRS_ROOT pointing there and the build folders given as absolute
#   paths.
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
# Build folders named from the checkout
for name in MRS_BUILD MRS_RANK_VIEWS MRS_VIEW_DIR; do
  if [[ -n ${!name:-} && ${!name} != /* ]]; then
    export "$name=$PWD/${!name}"
  fi
done

cd "$here/.."
stage_files=(flow/*.tcl constraints/*.sdc scripts/targets/*.tcl scripts/thread_count.tcl)
digest=$(sha256sum "${stage_files[@]}" | sha256sum | cut -c1-16)
copy=/tmp/mrs-flow-$digest
if [[ ! -f $copy/flow/common.tcl ]]; then
  staging=$(mktemp -d /tmp/mrs-flow-staging.XXXXXX)
  cp --parents "${stage_files[@]}" "$staging"/
  mv -T "$staging" "$copy" 2>/dev/null || rm -rf "$staging"
fi
if [[ ! -f $copy/flow/common.tcl ]]; then
  echo "openroad_threads: no copy of the flow at $copy" >&2
  exit 1
fi

cd "$copy"
export MRS_ROOT=$copy PWD=$copy
unset OLDPWD
exec openroad -no_init -threads "$threads" "$@"
