#!/usr/bin/env bash
set -uo pipefail

cd "$(dirname "$0")/../../.."
netlist=${1:-build/global/peppermint_rx.v}
build=build/netsim/faults/open_scan_link

rm -rf "$build"
mkdir -p "$build"
python3 tests/netlist/faults/open_scan_link.py "$netlist" "$build/peppermint_rx.v" 3 || {
  echo "fault open_scan_link: FAIL, the bad netlist was not written"
  exit 1
}

python3 scripts/scan_shift.py "$build/peppermint_rx.v" --build "$build/sim" | tee "$build/check.log"
status=${PIPESTATUS[0]}

failed_chains=$(awk '$1 ~ /^[0-7]$/ && $NF == "FAIL" { print $1 }' "$build/check.log" | tr '\n' ' ')
if [ "$status" -eq 1 ] && [ "$failed_chains" = "3 " ] && grep -q '^scan shift: FAIL' "$build/check.log"; then
  echo "fault open_scan_link: pass, the check failed on chain 3 alone"
  exit 0
fi
echo "fault open_scan_link: FAIL, check exit $status, failing chains: ${failed_chains:-none}"
exit 1
