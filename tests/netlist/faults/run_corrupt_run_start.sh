#!/usr/bin/env bash
set -uo pipefail

cd "$(dirname "$0")/../../.."
netlist=${1:-build/global/peppermint_rx.v}
build=${2:-build/netsim/faults/corrupt_run_start}

rm -rf "$build"
mkdir -p "$build"
python3 tests/netlist/faults/corrupt_run_start.py "$netlist" "$build/peppermint_rx.v" || {
  echo "fault corrupt_run_start: FAIL, the bad netlist was not written"
  exit 1
}

scripts/switch_test.sh --seed 1 --build "$build/sim" "$build/peppermint_rx.v" | tee "$build/check.log"
status=${PIPESTATUS[0]}

# the counts and the clock checks still pass, so only the ring comparison may catch it
if [ "$status" -eq 1 ] && grep -q '^switch test: FAIL' "$build/check.log" \
   && grep -q '^RING FAIL segment' "$build/sim/ring_check.log" \
   && grep -q '^SWITCH DONE .*, 0 failures$' "$build/sim/simulation.log"; then
  echo "fault corrupt_run_start: pass, the switch test failed on the ring values alone"
  exit 0
fi
echo "fault corrupt_run_start: FAIL, switch test exit $status"
exit 1
