#!/usr/bin/env bash
# =============================================================================
# ci.sh : continuous-integration checks, one verdict line each
# =============================================================================

set -uo pipefail
cd "$(dirname "$0")/.."

log_dir=build/ci
rm -rf "$log_dir"
mkdir -p "$log_dir"

# Run one named step; its log goes to build/ci/NAME.log, its verdict to NAME.rc
step() {
  local name=$1
  shift
  local start=$SECONDS
  "$@" > "$log_dir/$name.log" 2>&1
  local rc=$?
  echo "$rc $((SECONDS - start))" > "$log_dir/$name.rc"
  return $rc
}

# =============================================================================
# Function and reset simulation
# =============================================================================

# signoff takes every core by default, and two such runs starve the
# partition's synthesis and placement, which set the length of CI. The cores
# are shared out so that CI stays near eight at once.
step top_function  signoff run -j 5 signoff/mrs_top.toml  --only lock,design,bench,coverage,mutants --out build/ci/top_function &
step rank_function signoff run -j 3 signoff/mrs_rank.toml --only lock,design,bench,coverage,mutants --out build/ci/rank_function &
step reset_xcheck  make xcheck &
step xcheck_fault  make xcheck-fault &
step threads_fault make threads-fault &

# =============================================================================
# Top through synthesis
# =============================================================================

top_steps() {
  step top_synth make TOP_THREADS=4 top-synth || return
  step top_early signoff run -j 2 signoff/mrs_top.toml --early build/mrs_top/synth.v --out build/ci/top_early
}

# =============================================================================
# Partition through global placement
# =============================================================================

# The scan simulation runs beside the floorplan check and the early run.
# Each make names the placed database as old, so that no two of them rewrite
# the stage digests at the same time, and a failed placement leaves them
# unrun. Placement keeps four threads beside the function runs.
rank_steps() {
  step rank_place make RANK_THREADS=4 rank-place || return
  local placed=build/mrs_rank/place.odb
  step rank_scan make -j3 -o "$placed" rank-scan &
  step rank_check make -o "$placed" rank-check
  step rank_early signoff run -j 3 signoff/mrs_rank.toml --early "$placed" --out build/ci/rank_early
  wait
}

top_steps &
rank_steps &
wait

# Verdicts, in a fixed order
steps="top_function rank_function reset_xcheck xcheck_fault threads_fault rank_place rank_early rank_check rank_scan top_synth top_early"
passed=0
failed=0
for name in $steps; do
  if [ ! -f "$log_dir/$name.rc" ]; then
    echo "FAIL  $name: did not run"
    failed=$((failed + 1))
    continue
  fi
  read -r rc seconds < "$log_dir/$name.rc"
  if [ "$rc" -eq 0 ]; then
    echo "PASS  $name ($seconds s)"
    passed=$((passed + 1))
  else
    echo "FAIL  $name ($seconds s), last lines of $log_dir/$name.log:"
    tail -n 30 "$log_dir/$name.log" | sed 's/^/      /'
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
