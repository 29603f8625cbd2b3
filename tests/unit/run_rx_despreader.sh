#!/usr/bin/env bash
# Usage: tests/unit/run_rx_despreader.sh
# Runs the despreader's unit test, the live, re-search, overlap, channel change (at both rates) and dropped frame
# runs, in the four-state simulator ($FOUR_STATE_SIM, set by tools/tools.mk) and in Verilator. A run failing, or not
# running at all, fails the script.
set -euo pipefail

cd "$(dirname "$0")/../.."
bench=rx_despreader_tb
build=build/unit_back/rx_despreader
: "${FOUR_STATE_SIM:?FOUR_STATE_SIM must name the four-state simulator command}"
command -v verilator >/dev/null || { echo "missing tool: verilator"; exit 1; }

cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
sources=(
  -f tests/unit/rx_despreader.f
  -v "$cells/primitives.v"
  -v "$cells/sky130_fd_sc_hd.v"
  -DFUNCTIONAL
  -DUNIT_DELAY=
  --timescale 1ns/1ps
)

passed() {
  grep -q "^PASS rx_despreader $2" "$1" && ! grep -q -E 'FAIL|^%?Error|^ERROR' "$1"
}

rm -rf "$build"
mkdir -p "$build"
status=0
runs=(live research overlap change change_low dropped)

for run in "${runs[@]}"; do
  if timeout 300 $FOUR_STATE_SIM "${sources[@]}" --top "$bench" "+run=$run" \
       > "$build/four_state_$run.log" 2>&1 && passed "$build/four_state_$run.log" "$run"; then
    echo "rx_despreader $run four-state: pass"
  else
    echo "rx_despreader $run four-state: FAIL (see $build/four_state_$run.log)"
    status=1
  fi
done

if ! timeout 300 verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style "${sources[@]}" \
     --top-module "$bench" -Mdir "$build/verilator" > "$build/verilator_build.log" 2>&1; then
  echo "rx_despreader verilator: FAIL to build (see $build/verilator_build.log)"
  exit 1
fi
for run in "${runs[@]}"; do
  if timeout 300 "$build/verilator/V$bench" "+run=$run" > "$build/verilator_$run.log" 2>&1 \
     && passed "$build/verilator_$run.log" "$run"; then
    echo "rx_despreader $run verilator: pass"
  else
    echo "rx_despreader $run verilator: FAIL (see $build/verilator_$run.log)"
    status=1
  fi
done

exit $status
