#!/usr/bin/env bash
# Usage: tests/unit/run_rx_canceller.sh [SEED]
# Lints the canceller and runs its unit test for TAPS 16 and 12 in the four-state simulator ($FOUR_STATE_SIM, set by
# tools/tools.mk) and in Verilator, on the vectors in tests/cases/unit.
set -euo pipefail

cd "$(dirname "$0")/../.."
seed=${1:-1}
build=build/unit_canceller
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
: "${FOUR_STATE_SIM:?FOUR_STATE_SIM must name the four-state simulator command}"

rm -rf "$build/four_state" "$build/verilator" "$build/lint"
mkdir -p "$build/four_state" "$build/verilator" "$build/lint"
status=0

sources=(
  -f tests/unit/rx_canceller.f
  -v "$cells/primitives.v"
  -v "$cells/sky130_fd_sc_hd.v"
  -DFUNCTIONAL
  -DUNIT_DELAY=
  --timescale 1ns/1ps
)

# The gate cell is read for its ports only. Every coefficient tap is written by the block on its own gated clock.
printf '`verilator_config\nlint_off -file "*/sky130_fd_sc_hd__blackbox.v"\n%s\n' \
  'lint_off -rule MULTIDRIVEN -file "*/rx_canceller.sv" -match "*rx_canceller.coef_*"' > "$build/lint/lint.vlt"
for taps in 16 12; do
  if ! verilator --lint-only -Wall -Wno-SYNCASYNCNET --timescale 1ns/1ps -GTAPS=$taps "$build/lint/lint.vlt" \
         -v "$cells/sky130_fd_sc_hd__blackbox.v" rtl/rx_cmul.sv rtl/rx_clock_gate.sv rtl/rx_canceller.sv \
         --top-module rx_canceller > "$build/lint/taps$taps.log" 2>&1; then
    echo "rx_canceller TAPS=$taps lint: FAIL (see $build/lint/taps$taps.log)"
    status=1
  fi
done

passed() {
  grep -q "^TAPS=$2: PASS$" "$1" && ! grep -q -E -i 'assert|fatal|^%?Error|^ERROR' "$1"
}

for taps in 16 12; do
  log=$build/four_state/taps$taps.log
  if $FOUR_STATE_SIM "${sources[@]}" --top rx_canceller_tb -G TAPS=$taps --seed "$seed" \
       > "$log" 2>&1 && passed "$log" $taps; then
    echo "rx_canceller TAPS=$taps four-state: pass"
  else
    echo "rx_canceller TAPS=$taps four-state: FAIL (see $log)"
    status=1
  fi

  log=$build/verilator/taps$taps.log
  if verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style "${sources[@]}" \
       --top-module rx_canceller_tb -GTAPS=$taps -Mdir "$build/verilator/taps$taps" \
       > "$build/verilator/build_taps$taps.log" 2>&1 \
     && "$build/verilator/taps$taps/Vrx_canceller_tb" "+verilator+seed+$seed" > "$log" 2>&1 \
     && passed "$log" $taps; then
    echo "rx_canceller TAPS=$taps verilator: pass"
  else
    echo "rx_canceller TAPS=$taps verilator: FAIL (see $log)"
    status=1
  fi
done

exit $status
