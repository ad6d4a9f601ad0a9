#!/usr/bin/env bash
# =============================================================================
# reset_xcheck.sh : four-state reset simulation of mrs_top in Icarus
# =============================================================================

# Usage: scripts/reset_xcheck.sh [OUT_DIR] [EXTRA_YOSYS_COMMANDS]
# The RTL is elaborated by Yosys (read_slang) into plain Verilog processes so
# that Icarus runs it in four states; memories stay arrays, flops keep no
# initial value, and the SRAM model starts unknown.
set -euo pipefail
cd "$(dirname "$0")/.."

out=${1:-build/xcheck}
extra=${2:-}
mkdir -p "$out"

files=$(python3 -c 'import json; d=json.load(open("design.json")); print(" ".join(d["files"]))')

yosys -q -l "$out/yosys.log" -p "read_slang --top mrs_top $files tb/models/fakeregfile_64x64.sv tb/models/ICGx1_ASAP7_75t_R.v; \
  hierarchy -top mrs_top; proc; $extra opt_clean; write_verilog -noattr $out/mrs_top_rtl.v"

iverilog -g2012 -o "$out/xcheck.vvp" -s mrs_reset_xcheck_tb \
  tests/xcheck/mrs_reset_xcheck_tb.v "$out/mrs_top_rtl.v"

timeout 600 vvp -n "$out/xcheck.vvp" | tee "$out/xcheck.log"
grep -q "^XCHECK PASS" "$out/xcheck.log"
