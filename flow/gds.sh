#!/usr/bin/env bash
# =============================================================================
# gds.sh : stream a level's final DEF with its cells' GDS
# =============================================================================

set -euo pipefail

level=$1
build=$(realpath "$2")
shift 2
macro_gds=("$@")

platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
python=${PYTHON_EXE:-/opt/eda/bin/python}

# Technology file with this level's LEFs; KLayout finds them relative to the
# DEF's folder, so the file is written beside it
lefs=("$platform/lef/asap7_tech_1x_201209.lef")
for flavour in L R SL; do
  lefs+=("$platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef")
done
if [ "$level" = mrs_top ]; then
  lefs+=("$platform/lef/fakeregfile_64x64.lef" "$build/../mrs_rank/views/mrs_rank.lef")
fi
"$python" "${FLOW_HOME:-/opt/orfs/flow}/util/generate_klayout_tech.py" \
  --template "$platform/KLayout/asap7.lyt" \
  --output "$build/klayout.lyt" \
  --lef-files "${lefs[@]}" \
  --reference-dir "$build"

# The SRAM model has no layout of its own
gds=()
for flavour in L R SL; do
  gds+=("$platform/gds/asap7sc7p5t_28_${flavour}_220121a.gds")
done
gds+=("${macro_gds[@]}")
export GDS_ALLOW_EMPTY='fakeregfile_64x64'

klayout -zz \
  -rd design_name="$level" \
  -rd in_def="$build/final.def" \
  -rd in_files="${gds[*]}" \
  -rd seal_file="" \
  -rd out_file="$build/final.partial.gds" \
  -rd tech_file="$build/klayout.lyt" \
  -rd layer_map="" \
  -r "${FLOW_HOME:-/opt/orfs/flow}/util/def2stream.py"
mv "$build/final.partial.gds" "$build/final.gds"
