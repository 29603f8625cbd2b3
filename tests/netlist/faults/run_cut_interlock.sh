#!/usr/bin/env bash
set -uo pipefail

cd "$(dirname "$0")/../../.."
netlist=${1:-build/global/peppermint_rx.v}
build=build/netsim/faults/cut_interlock

rm -rf "$build"
mkdir -p "$build"
python3 tests/netlist/faults/cut_interlock.py "$netlist" "$build/peppermint_rx.v" || {
  echo "fault cut_interlock: FAIL, the bad netlist was not written"
  exit 1
}

scripts/switch_test.sh --seed 1 --build "$build/sim" "$build/peppermint_rx.v" | tee "$build/check.log"
status=${PIPESTATUS[0]}

if [ "$status" -eq 1 ] && grep -q '^switch test: FAIL' "$build/check.log" \
   && grep -q -E 'core clock (high|low) for [0-5]\.' "$build/sim/simulation.log"; then
  echo "fault cut_interlock: pass, the switch test failed on a short core clock pulse"
  exit 0
fi
echo "fault cut_interlock: FAIL, switch test exit $status"
exit 1
