#!/usr/bin/env bash
# =============================================================================
# scan_shift.sh : scan shift simulation of a level's netlist
# =============================================================================

# Usage: scripts/scan_shift.sh LEVEL DESIGN OUT_DIR [RANK_DESIGN]
# LEVEL is mrs_rank or mrs_top. DESIGN is a database (.odb) or a netlist (.v)
# of that level. The top also needs the partition's database or netlist.
set -Eeuo pipefail

if [[ $# -lt 3 || ( $1 == mrs_top && $# -lt 4 ) ]]; then
  echo "usage: $0 mrs_rank|mrs_top DESIGN OUT_DIR [RANK_DESIGN]" >&2
  exit 2
fi
level=$1
design=$(realpath -m "$2")
out=$(mkdir -p "$3" && cd "$3" && pwd)
rank_design=${4:+$(realpath -m "$4")}
cd "$(dirname "$0")/.."
trap 'echo "scan: $level FAIL, step at line $LINENO did not complete (logs in $out)" >&2' ERR

threads=4
export TMPDIR=/tmp
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
rm -f "$out"/*.log "$out"/*.svh "$out"/*.vlt "$out"/chains.txt "$out"/*cells.v "$out"/clock_gates.v
rm -rf "$out/obj"

# =============================================================================
# Netlists
# =============================================================================

netlist_of() {
  local source=$1 name=$2
  case $source in
    *.odb)
      SCAN_DB=$source SCAN_NETLIST="$out/$name.v" \
        openroad -no_init -threads 1 -exit tb/scan/scan_netlist.tcl >> "$out/netlist.log" 2>&1
      ;;
    *.v)
      [[ $source -ef $out/$name.v ]] || cp "$source" "$out/$name.v"
      ;;
    *)
      echo "scan: $source is neither a database nor a netlist" >&2
      exit 2
      ;;
  esac
}

netlists=()
if [[ $level == mrs_top ]]; then
  netlist_of "$rank_design" mrs_rank
  netlists+=("$out/mrs_rank.v")
fi
netlist_of "$design" "$level"
netlists+=("$out/$level.v")

# =============================================================================
# Cell models
# =============================================================================

# Logic cells and flip-flops come from the Liberty functions of the slow
# corner. The clock gate has a state table that read_liberty leaves out, so
# every drive strength in use gets the project's model under its own name.
liberty=$FLOW_HOME/platforms/asap7/lib/NLDM
reads=""
for group in AO INVBUF OA SIMPLE SEQ; do
  for flavour in LVT RVT SLVT; do
    for file in "$liberty"/asap7sc7p5t_${group}_${flavour}_SS_*; do
      reads+="read_liberty -ignore_miss_func $file; "
    done
  done
done
yosys -q -l "$out/models.log" -p "$reads write_verilog -noattr $out/cells.v" > /dev/null

: > "$out/clock_gates.v"
for gate in $(cat "${netlists[@]}" | grep -oE '^ *ICGx[0-9A-Za-z]+_ASAP7_75t_(L|R|SL)' | sort -u); do
  sed "s/\bICGx1_ASAP7_75t_R\b/$gate/" tb/models/ICGx1_ASAP7_75t_R.v >> "$out/clock_gates.v"
done

# =============================================================================
# Chains
# =============================================================================

SCAN_LEVEL=$level SCAN_NETLISTS="${netlists[*]}" SCAN_OUT=$out \
  openroad -no_init -threads 1 -exit tb/scan/scan_trace.tcl > "$out/trace.log" 2>&1
grep -E '^(scan:|TRACE)' "$out/trace.log"
cat "$out/chains.txt"

# =============================================================================
# Simulation
# =============================================================================

# The top's model builds the partition once, as a hierarchical block for its
# four instances. Verilator's data-flow pass and C++ optimization are off,
# because they cost a third of the build time of a model that runs for
# seconds.
hierarchy=()
if [[ $level == mrs_top ]]; then
  printf '`verilator_config\nhier_block -module "mrs_rank"\n' > "$out/scan.vlt"
  hierarchy=(--hierarchical "$out/scan.vlt")

  # Verilator's hierarchical makefile builds the block's library twice at
  # once under make -j, and one top link read a half-written archive
  # (undefined typeinfo for Vmrs_rank). One job avoids that race.
  threads=1
fi

start=$(date +%s)
timeout 1800 verilator --binary -j "$threads" -fno-dfg -MAKEFLAGS "OPT_FAST=-O0" --top-module scan_shift_tb \
  -Wno-fatal -Wno-lint -Wno-style -I"$out" -Mdir "$out/obj" "${hierarchy[@]}" \
  tb/scan/scan_shift_tb.sv "${netlists[@]}" "$out/cells.v" "$out/clock_gates.v" "$out/physical_cells.v" \
  tb/models/fakeregfile_64x64.sv > "$out/build.log" 2>&1
built=$(date +%s)
timeout 600 "$out/obj/Vscan_shift_tb" > "$out/simulation.log" 2>&1 || true
finished=$(date +%s)
grep -E '^(MISMATCH|FAIL|chain|SCAN)' "$out/simulation.log" || true
echo "scan: build $((built - start)) s, simulation $((finished - built)) s"

# =============================================================================
# Verdict
# =============================================================================

status=0
grep -q '^TRACE PASS' "$out/trace.log" || status=1
grep -q '^SCAN PASS' "$out/simulation.log" || status=1
if [[ $status -ne 0 ]]; then
  echo "scan: $level FAIL"
else
  echo "scan: $level PASS"
fi
exit $status
