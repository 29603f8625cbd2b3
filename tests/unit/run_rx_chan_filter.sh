#!/usr/bin/env bash
# Usage: tests/unit/run_rx_chan_filter.sh
# Runs the channel filter's unit test in the four-state simulator ($FOUR_STATE_SIM, set by tools/tools.mk)
# and in Verilator. Either run failing, or not running at all, fails the script.
set -euo pipefail

cd "$(dirname "$0")/../.."
bench=rx_chan_filter_tb
build=build/unit_back/rx_chan_filter
: "${FOUR_STATE_SIM:?FOUR_STATE_SIM must name the four-state simulator command}"
command -v verilator >/dev/null || { echo "missing tool: verilator"; exit 1; }

cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
sources=(
  -f tests/unit/rx_chan_filter.f
  -v "$cells/primitives.v"
  -v "$cells/sky130_fd_sc_hd.v"
  -DFUNCTIONAL
  -DUNIT_DELAY=
  --timescale 1ns/1ps
)

passed() {
  grep -q '^PASS rx_chan_filter' "$1" && ! grep -q -E 'FAIL|^%?Error|^ERROR' "$1"
}

rm -rf "$build"
mkdir -p "$build"
status=0

# the clock gate cell is read for its ports only
printf '`verilator_config\nlint_off -file "*/sky130_fd_sc_hd__blackbox.v"\n' > "$build/lint.vlt"
if ! verilator --lint-only -Wall -Wno-SYNCASYNCNET --timescale 1ns/1ps "$build/lint.vlt" \
       -v "$cells/sky130_fd_sc_hd__blackbox.v" rtl/rx_chan_filter.sv rtl/rx_clock_gate.sv \
       --top-module rx_chan_filter > "$build/lint.log" 2>&1; then
  echo "rx_chan_filter lint: FAIL (see $build/lint.log)"
  status=1
fi

if timeout 300 $FOUR_STATE_SIM "${sources[@]}" --top "$bench" > "$build/four_state.log" 2>&1 \
   && passed "$build/four_state.log"; then
  echo "rx_chan_filter four-state: pass"
else
  echo "rx_chan_filter four-state: FAIL (see $build/four_state.log)"
  status=1
fi

if timeout 300 verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style "${sources[@]}" \
     --top-module "$bench" -Mdir "$build/verilator" > "$build/verilator_build.log" 2>&1 \
   && timeout 300 "$build/verilator/V$bench" > "$build/verilator.log" 2>&1 \
   && passed "$build/verilator.log"; then
  echo "rx_chan_filter verilator: pass"
else
  echo "rx_chan_filter verilator: FAIL (see $build/verilator.log)"
  status=1
fi

exit $status
