#!/usr/bin/env bash
# =============================================================================
# check_views.sh : open every hand-off view in the tool that reads it
# =============================================================================

# Usage: scripts/check_views.sh HANDOFF_DIR [LOG_DIR]
set -uo pipefail

if [[ $# -lt 1 ]]; then
  echo "usage: $0 HANDOFF_DIR [LOG_DIR]" >&2
  exit 2
fi
views=$(realpath -m "$1")
logs=$(realpath -m "${2:-$1.check}")
cd "$(dirname "$0")/.."
root=$(pwd)
python=${PYTHON_EXE:-/opt/eda/bin/python}
threads=${CHECK_THREADS:-2}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
rm -rf "$logs"
mkdir -p "$logs"
failed=0

fail() {
  printf 'FAIL %-28s %-10s %s\n' "$1" "$2" "$3"
  failed=$((failed + 1))
}

# A session fails on a FAIL line, and also when it ends with an error or
# without a single PASS line, so that a crash before the first item cannot
# pass
session() {
  local name=$1
  shift
  "$@" > "$logs/$name.log" 2>&1
  local status=$?
  local failures
  failures=$(grep -c '^FAIL' "$logs/$name.log")
  grep -E '^(PASS|FAIL|  )' "$logs/$name.log"
  failed=$((failed + failures))
  if [[ ( $status -ne 0 && $failures -eq 0 ) ]] || ! grep -q '^PASS' "$logs/$name.log"; then
    fail "$name" "status $status" "a clean session"
  fi
}

for level in mrs_rank mrs_top; do
  folder=$views/$level

  # Files, with a timing view a mode at the top
  if [[ $level == mrs_top ]]; then
    libs=(mrs_top_{func,shift}_{slow,typical,fast}.lib)
  else
    libs=(mrs_rank_{slow,typical,fast}.lib)
  fi
  for file in $level.gds $level.lef "${libs[@]}" $level.v $level.spef ${level}_func.sdc ${level}_shift.sdc; do
    [[ -s $folder/$file ]] || fail "${file}" missing present
  done

  # GDS in KLayout, against the abstract's outline
  size=$(awk '$1 == "SIZE" { print $2 "x" $4; exit }' "$folder/$level.lef" 2>/dev/null)
  session ${level}_gds "$python" scripts/check_gds.py "$folder/$level.gds" $level "${size:-unknown}"

  # Abstract, Liberty, netlist, constraints and parasitics in OpenROAD, a
  # session for each mode
  for mode in func shift; do
    session ${level}_$mode env MRS_LEVEL=$level MRS_ROOT="$root" MRS_BUILD="$logs" MRS_THREADS=$threads \
      MRS_RANK_VIEWS="$views/mrs_rank" CHECK_VIEWS="$views" CHECK_MODE=$mode \
      openroad -no_init -threads $threads -exit scripts/check_views.tcl
  done
done

# Offset lists: a header of five columns, then five fields a line
for level in mrs_rank mrs_top; do
  list=$views/$level.offsets.tsv
  if [[ ! -s $list ]]; then
    fail ${level}_offsets missing present
  elif awk -F '\t' '/^#/ || /^$/ { next } !header { header = 1; if ($0 != "clock\tsink\toffset_ps\tpath\treason") exit 1; next }
                    NF != 5 || $3 !~ /^-?[0-9.]+$/ { exit 1 }
                    END { if (!header) exit 1 }' "$list"; then
    printf 'PASS %-28s %-10s %s\n' ${level}_offsets "$(($(grep -cvE '^(#|$)' "$list") - 1)) offsets" "five columns"
  else
    fail ${level}_offsets unparsed "five columns"
  fi
done

if [[ $failed -gt 0 ]]; then
  echo "views: $failed failed (logs in $logs)"
  exit 1
fi
echo "views: every view read (logs in $logs)"
