#!/usr/bin/env bash
# =============================================================================
# reset_xcheck.sh : four-state reset simulation of mrs_top in Icarus
# =============================================================================

# Usage: scripts/reset_xcheck.sh OUT_DIR [RTL_DIR]
# Yosys elaborates the RTL into plain Verilog processes and muxes, so that an
# unknown select gives an unknown result in Icarus instead of taking the else
# branch. Flops keep no initial value and the SRAM model starts unknown.
set -euo pipefail
cd "$(dirname "$0")/.."

out=$(mkdir -p "${1:-build/xcheck}" && cd "${1:-build/xcheck}" && pwd)
rtl_dir=${2:-rtl}

files=$(python3 -c 'import json, sys; d = json.load(open("design.json")); print(" ".join(f.replace("rtl/", sys.argv[1] + "/", 1) for f in d["files"]))' "$rtl_dir")

yosys -q -l "$out/yosys.log" -p "read_slang --top mrs_top $files tb/models/fakeregfile_64x64.sv tb/models/ICGx1_ASAP7_75t_R.v; \
  hierarchy -top mrs_top; proc; bwmuxmap; flatten; opt -purge; write_verilog -noattr $out/mrs_top_rtl.v"

iverilog -g2012 -o "$out/xcheck.vvp" -s mrs_reset_xcheck_tb \
  tests/xcheck/mrs_reset_xcheck_tb.v "$out/mrs_top_rtl.v"

timeout 600 vvp -n "$out/xcheck.vvp" | tee "$out/xcheck.log"
grep -q "^XCHECK PASS" "$out/xcheck.log"
