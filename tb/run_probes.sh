#!/usr/bin/env bash
# Build the hub testbench with the internal probes bound into the hub and run every test.
set -u

cd "$(dirname "$0")/.."
build=${PROBES_BUILD:-build/probes}
fault=""
while [ $# -gt 0 ]; do
  case "$1" in
    --fault) fault=$2; shift 2 ;;
    *) echo "usage: run_probes.sh [--fault ring_reset_unregistered]"; exit 2 ;;
  esac
done
rm -rf "$build/rtl"
mkdir -p "$build"

# CLOCK GATE MODEL
kit_cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
if [ ! -f "$kit_cells" ]; then
  echo "PROBES BUILD FAIL: kit cell models not found at $kit_cells"
  exit 1
fi
{
  echo '`timescale 1ns/10ps'
  sed -n '/^`ifdef _udp_def_altos_latch_$/,/^`endif/p' "$kit_cells"
  sed -n '/^module ICGx1_ASAP7_75t_R /,/^endmodule/p' "$kit_cells"
} | sed 's/ICGx1_ASAP7_75t_R/ICGx1_ASAP7_75t_L/' > "$build/ICGx1_ASAP7_75t_L.v"

# PLANTED FAULT
# The ring side takes the synchronizer output as its reset, which falls with the pin between
# ring_clk edges. The rewrite must match exactly once, so that a change to the line stops the
# run rather than testing the unchanged design.
rtl=rtl
if [ -n "$fault" ]; then
  if [ "$fault" != ring_reset_unregistered ]; then
    echo "PROBES BUILD FAIL: unknown fault $fault"
    exit 1
  fi
  cp -r rtl "$build/rtl"
  rtl=$build/rtl
  from='assign ring_reset_n = ring_q;'
  count=$(grep -cF -- "$from" "$rtl/hub/irt_reset_tree.sv" || true)
  if [ "$count" != 1 ]; then
    echo "PROBES BUILD FAIL: expected one '$from' in rtl/hub/irt_reset_tree.sv, found $count"
    exit 1
  fi
  sed -i 's/assign ring_reset_n = ring_q;/assign ring_reset_n = ring_synced;/' "$rtl/hub/irt_reset_tree.sv"
  echo "fault $fault planted in $rtl/hub/irt_reset_tree.sv"
fi

# BUILD
sources=(
  "$rtl/irt_pkg.sv"
  "$rtl"/common/*.sv
  "$rtl"/slice/*.sv
  "$rtl"/hub/*.sv
  sim/fakeram_256x64.v
  sim/fakeram7_128x64.v
  "$build/ICGx1_ASAP7_75t_L.v"
  tb/irt_hub_tb.sv
  tb/irt_hub_probes.sv
)

# Reuse compiled objects between builds when ccache is installed.
if [ -z "${OBJCACHE:-}" ] && command -v ccache > /dev/null; then
  export OBJCACHE=ccache
  export CCACHE_DIR=${CCACHE_DIR:-$PWD/$build/ccache}
fi

echo "building in $build"
start=$(date +%s.%N)
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 \
    --top-module irt_hub_tb -Mdir "$build/obj" -o irt_hub_tb \
    "${sources[@]}" > "$build/build.log" 2>&1; then
  grep -E '%Error' "$build/build.log" | head -20
  echo "PROBES BUILD FAIL (see $build/build.log)"
  exit 1
fi
printf 'built in %.1f s\n' "$(echo "$(date +%s.%N) - $start" | bc)"

# RUNS
# The resets run must drop ring_rst_n between edges, and the runs with commands must measure
# at least one.
runs=(
  "+test=workload"
  "+test=latency"
  "+test=misses +probe_commands"
  "+test=order +probe_commands"
  "+test=hotremove +probe_commands"
  "+test=invalidate +probe_commands"
  "+test=errors"
  "+test=ecc +probe_commands"
  "+test=resets +probe_sweep +probe_commands"
  "+test=backpressure"
  "+test=one_slice"
  "+test=directed +probe_commands"
)

failed=0
worst=0
for run in "${runs[@]}"; do
  name=$(echo "${run%% +probe*}" | sed 's/^+//; s/ +/,/g')
  log="$build/${name//[=,]/_}.log"
  run_start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/obj/irt_hub_tb" $run +period_ns=1.111 > "$log" 2>&1
  seconds=$(echo "$(date +%s.%N) - $run_start" | bc)
  if grep -qx 'BENCH PASS' "$log" && grep -qx 'PROBE PASS' "$log" \
      && ! grep -q -E 'BENCH FAIL|PROBE FAIL|%Error|Assertion failed' "$log"; then
    verdict=pass
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  scrub=$(sed -n 's/^PROBE scrub_cycles_from_ring_in \([0-9]*\)$/\1/p' "$log")
  commands=$(sed -n 's/^PROBE commands measured \([0-9]*\)$/\1/p' "$log")
  if [ -n "$scrub" ] && [ "$scrub" -gt "$worst" ]; then
    worst=$scrub
  fi
  printf '%-22s %-4s %6.2f s  %s commands, scrub %s cycles from ring_in\n' "$name" "$verdict" "$seconds" "${commands:-no}" "${scrub:-none}"
  if [ "$verdict" = FAIL ]; then
    grep -E 'PROBE FAIL|MISMATCH|BENCH FAIL' "$log" | head -5 | sed 's/^/    /'
  fi
done
echo "PROBE scrub_cycles_from_ring_in $worst"
printf '%d of %d runs failed\n' "$failed" "${#runs[@]}"
[ "$failed" -eq 0 ]
