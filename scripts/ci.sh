#!/usr/bin/env bash
# =============================================================================
# ci.sh : continuous-integration checks, one line of verdict each
# =============================================================================

set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/ci
passed=0
failed=0
failures=()

# Run one named step; its log goes to build/ci/NAME.log
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "=== $name: $*"
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "=== $name: PASS ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAIL ($((SECONDS - start)) s), last lines of build/ci/$name.log:"
    tail -n 40 "build/ci/$name.log"
  fi
}

# Function at both levels
step top_function   signoff run signoff/mrs_top.toml  --only lock,design,bench,mutants --out build/ci/top_function
step rank_function  signoff run signoff/mrs_rank.toml --only lock,design,bench,mutants --out build/ci/rank_function

# Four-state reset simulation
step reset_xcheck   scripts/reset_xcheck.sh build/ci/xcheck

# Partition through global placement, top through synthesis
step rank_place     make rank-place
step top_synth      make top-synth

# Constraints before routing
step rank_early     signoff run signoff/mrs_rank.toml --early build/mrs_rank/3_place.odb --out build/ci/rank_early
step top_early      signoff run signoff/mrs_top.toml  --early build/mrs_top/1_synth.v   --out build/ci/top_early

# Floorplan and scan targets
step floorplan      make check-floorplan

echo "$passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
  echo "failed steps: ${failures[*]}"
  exit 1
fi
