#!/usr/bin/env bash
set -euo pipefail

cd "$(dirname "$0")/.."
usage="usage: scan_shift.sh slice DB | hub DB SLICE_DB"
level=${1:?$usage}
database=${2:?$usage}
build=${SCAN_BUILD:-build/scan/$level}
limit=${SCAN_LIMIT:-1500}
threads=${THREADS:-2}
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
openroad="openroad -no_init -threads $threads -exit"

fail() {
  echo "scan_shift: $*"
  exit 1
}

case $level in
  slice) ;;
  hub) slice_database=${3:?$usage} ;;
  *) fail "$usage" ;;
esac
for file in "$database" ${slice_database:-}; do
  [ -f "$file" ] || fail "cannot read $file"
done
rm -rf "$build"
mkdir -p "$build"
start=$(date +%s)

# NETLISTS AND CHAIN TRACE
# The top's netlist refers to irt_slice, whose chains are traced first in the slice's
# own database.
netlists=("$build/netlist.v")
if [ "$level" = hub ]; then
  SCAN_DB=$slice_database SCAN_NETLIST=$build/slice_netlist.v SCAN_CHAINS=$build/slice_chains.tsv \
    $openroad scripts/scan_shift.tcl > "$build/slice_trace.log" 2>&1 \
    || fail "slice netlist or trace failed (see $build/slice_trace.log)"
  netlists+=("$build/slice_netlist.v")
  export SCAN_SLICE_CHAINS=$build/slice_chains.tsv
fi
SCAN_DB=$database SCAN_NETLIST=$build/netlist.v SCAN_CHAINS=$build/chains.tsv \
  $openroad scripts/scan_shift.tcl > "$build/trace.log" 2>&1 \
  || fail "netlist or trace failed (see $build/trace.log)"
echo "scan_shift: netlists written and chains traced in $(( $(date +%s) - start )) s"

# CELL MODELS
# Yosys builds the cells from their Liberty functions. It leaves out the clock gate, whose
# model comes from sim/, and the tap cell, which has no pins.
libraries=()
for vt in LVT SLVT; do
  for file in AO_${vt}_TT_nldm_211120.lib.gz INVBUF_${vt}_TT_nldm_220122.lib.gz \
              OA_${vt}_TT_nldm_211120.lib.gz SEQ_${vt}_TT_nldm_220123.lib \
              SIMPLE_${vt}_TT_nldm_211120.lib.gz; do
    [ -f "$platform/lib/NLDM/asap7sc7p5t_$file" ] || fail "cannot read $platform/lib/NLDM/asap7sc7p5t_$file"
    libraries+=("read_liberty -ignore_miss_func $platform/lib/NLDM/asap7sc7p5t_$file;")
  done
done
yosys -q -l "$build/cells.log" -p "${libraries[*]} write_verilog -noattr $build/cells.v" > /dev/null \
  || fail "Yosys could not build the cell models (see $build/cells.log)"
echo 'module TAPCELL_ASAP7_75t_L; endmodule' > "$build/tapcell.v"
# The repair stages may swap a clock gate to its SLVT twin (the routed slice of 2c15f9f has
# one), which has the same function.
sed 's/ICGx1_ASAP7_75t_L/ICGx1_ASAP7_75t_SL/' sim/ICGx1_ASAP7_75t_L.v > "$build/ICGx1_ASAP7_75t_SL.v"
grep -q '^module ICGx1_ASAP7_75t_SL ' "$build/ICGx1_ASAP7_75t_SL.v" || fail "no SLVT clock gate model"

# STIMULUS
cycles=$(python3 scripts/scan_shift_check.py stimulus "$build/chains.tsv" "$build/stimulus.mem") \
  || fail "no stimulus: $cycles"
chains=$(grep -vc '^#' "$build/chains.tsv")

# BUILD
# At the top, the slice is verilated once as a hierarchical block. Flat, the top took
# 22 minutes to build, and under 7 with the block.
hierarchy=()
if [ "$level" = hub ]; then
  printf '`verilator_config\nhier_block -module "irt_slice"\n' > "$build/hierarchy.vlt"
  hierarchy=(--hierarchical -DSCAN_HUB "$build/hierarchy.vlt")
fi
verilator --binary --timing --timescale 1ns/1ps -j "$threads" --build-jobs "$threads" -Wno-fatal -Wno-lint -Wno-style \
  -Wno-MULTIDRIVEN -Wno-COMBDLY -Wno-LATCH -Wno-PINMISSING -Wno-PINCONNECTEMPTY \
  "${hierarchy[@]}" --top-module scan_shift_tb \
  -GCHAINS="$chains" -GCYCLES="$cycles" --Mdir "$build/obj" -o scan_shift \
  "$build/cells.v" "$build/tapcell.v" sim/ICGx1_ASAP7_75t_L.v "$build/ICGx1_ASAP7_75t_SL.v" sim/fakeram_256x64.v sim/fakeram7_128x64.v \
  "${netlists[@]}" scripts/scan_shift_tb.sv > "$build/build.log" 2>&1 \
  || { tail -n 20 "$build/build.log"; fail "Verilator could not build the $level (see $build/build.log)"; }
echo "scan_shift: $level built in $(( $(date +%s) - start )) s"

# SHIFT
"$build/obj/scan_shift" +stimulus="$build/stimulus.mem" +log="$build/scan_out.log" > "$build/run.log" 2>&1 \
  || fail "simulation stopped (see $build/run.log)"
grep -q '^SCAN_TB DONE' "$build/run.log" || fail "simulation ended early (see $build/run.log)"
echo "scan_shift: $cycles cycles shifted in $(( $(date +%s) - start )) s"

python3 scripts/scan_shift_check.py compare "$level" "$build/chains.tsv" "$build/scan_out.log" --limit "$limit"
