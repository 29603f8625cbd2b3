#!/usr/bin/env bash
# Usage: tests/unit/run_rx_canceller.sh [SEED]
# Runs the canceller's unit test for TAPS 16 and 12 in the four-state simulator ($FOUR_STATE_SIM, set by
# tools/tools.mk) and in Verilator, on the vectors in tests/cases/unit.
set -euo pipefail

cd "$(dirname "$0")/../.."
seed=${1:-1}
build=build/unit_canceller
: "${FOUR_STATE_SIM:?FOUR_STATE_SIM must name the four-state simulator command}"

rm -rf "$build/four_state" "$build/verilator"
mkdir -p "$build/four_state" "$build/verilator"
status=0

passed() {
  grep -q "^TAPS=$2: PASS$" "$1" && ! grep -q -E -i 'assert|fatal|^%?Error|^ERROR' "$1"
}

for taps in 16 12; do
  log=$build/four_state/taps$taps.log
  if $FOUR_STATE_SIM -f tests/unit/rx_canceller.f --top rx_canceller_tb -G TAPS=$taps --seed "$seed" \
       > "$log" 2>&1 && passed "$log" $taps; then
    echo "rx_canceller TAPS=$taps four-state: pass"
  else
    echo "rx_canceller TAPS=$taps four-state: FAIL (see $log)"
    status=1
  fi

  log=$build/verilator/taps$taps.log
  if verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style -f tests/unit/rx_canceller.f \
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
