#!/usr/bin/env bash
set -euo pipefail

cd "$(dirname "$0")/.."
build=${XCHECK_BUILD:-build/xcheck}
rm -rf "$build"
mkdir -p "$build"

# CLOCK GATE MODEL
kit_cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
if [ ! -f "$kit_cells" ]; then
  echo "reset_xcheck: kit cell models not found at $kit_cells"
  exit 1
fi
{
  echo '`timescale 1ns/10ps'
  sed -n '/^`ifdef _udp_def_altos_latch_$/,/^`endif/p' "$kit_cells"
  sed -n '/^module ICGx1_ASAP7_75t_R /,/^endmodule/p' "$kit_cells"
} | sed 's/ICGx1_ASAP7_75t_R/ICGx1_ASAP7_75t_L/' > "$build/ICGx1_ASAP7_75t_L.v"
if ! grep -q '^module ICGx1_ASAP7_75t_L ' "$build/ICGx1_ASAP7_75t_L.v"; then
  echo "reset_xcheck: no ICGx1 model in $kit_cells"
  exit 1
fi

# RTL COPY FOR ICARUS
# Icarus 13 stops on a part-select of a packed array word whose index is a variable
# (irt_pending_queue.sv and irt_miss_handler.sv, one line each). The run copy takes
# the same bits through a size cast instead. Each rewrite must match exactly once, so
# that a change to either line stops the check rather than going unnoticed.
# XCHECK_RTL names another RTL folder to copy, for the check's own test.
rtl_source=${XCHECK_RTL:-rtl}
if [ ! -f "$rtl_source/hub/irt_hub.sv" ]; then
  echo "reset_xcheck: no hub RTL in $rtl_source"
  exit 1
fi
cp -r "$rtl_source" "$build/rtl"
rewrite() {
  local file=$1 from=$2 to=$3
  local count
  count=$(grep -cF -- "$from" "$build/$file" || true)
  if [ "$count" != 1 ]; then
    echo "reset_xcheck: expected one '$from' in $file, found $count"
    exit 1
  fi
  python3 -c 'import sys; p, a, b = sys.argv[1:]; s = open(p).read(); open(p, "w").write(s.replace(a, b))' \
    "$build/$file" "$from" "$to"
}
rewrite rtl/slice/irt_pending_queue.sv "beat_word_ok[entry_event[entry][1:0]]" "beat_word_ok[2'(entry_event[entry])]"
rewrite rtl/slice/irt_miss_handler.sv "entry_data[entry][46:0]" "47'(entry_data[entry])"

# BUILD
# Arguments of the script go to iverilog, e.g. -DDROP_RESET=west_reset_n.
sources=(
  "$build/rtl/irt_pkg.sv"
  "$build"/rtl/common/*.sv
  "$build"/rtl/slice/*.sv
  "$build"/rtl/hub/*.sv
  sim/fakeram_256x64.v
  sim/fakeram7_128x64.v
  "$build/ICGx1_ASAP7_75t_L.v"
  scripts/reset_xcheck_tb.sv
)
if ! iverilog -g2012 -o "$build/xcheck.vvp" -s irt_hub_xcheck "$@" "${sources[@]}" > "$build/build.log" 2>&1; then
  grep -v 'sorry: constant selects' "$build/build.log" | head -20
  echo "reset_xcheck: Icarus could not build the hub (see $build/build.log)"
  exit 1
fi

# RUN
vvp -n "$build/xcheck.vvp" > "$build/run.log" 2>&1 || true
grep -E 'PASS|FAIL' "$build/run.log" | grep -v '^XCHECK' || true
if ! grep -qx 'XCHECK PASS' "$build/run.log"; then
  if ! grep -qx 'XCHECK FAIL' "$build/run.log"; then
    tail -n 5 "$build/run.log"
    echo "reset_xcheck: the simulation ended without a verdict (see $build/run.log)"
  fi
  exit 1
fi
