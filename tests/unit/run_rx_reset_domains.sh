#!/usr/bin/env bash
set -uo pipefail

cd "$(dirname "$0")/../.."
build=build/reset_domains
mkdir -p "$build"
status=0

# the fixture holds crossings in both directions, into a memory, and one allowed capture stage
python3 scripts/reset_domains.py --top reset_domain_crossing \
  --allowed tests/reset_domains/crossing_allowed.txt --build "$build/fixture" \
  tests/reset_domains/crossing.sv rtl/rx_reset_sync.sv rtl/rx_sram_256x32.sv rtl/rx_clock_gate.sv \
  > "$build/fixture.log" 2>&1
fixture=$?
expected=(
  "  crossing: count (cleared by rst_core_n) takes registers that rst_sys_n clears: busy"
  "  crossing: stop (cleared by rst_sys_n) takes registers that rst_core_n clears: u_core_reset_sync.last_stage"
  "  crossing: u_table.u_macro port 0 (no reset) takes registers that rst_sys_n clears: busy"
  "  crossing: u_table.u_macro port 0 (no reset) takes registers that rst_core_n clears: count"
  "  crossing: u_table.u_port0_gate.u_cell (no reset) takes registers that rst_sys_n clears: busy"
  "  allowed: abort_seen (no reset) takes registers that rst_core_n clears: u_core_reset_sync.last_stage"
)
missing=0
for line in "${expected[@]}"; do
  grep -qxF "$line" "$build/fixture.log" || { echo "  not reported: $line"; missing=$((missing + 1)); }
done
found=$(grep -c '^  crossing: ' "$build/fixture.log")
if [ "$fixture" -eq 1 ] && [ "$missing" -eq 0 ] && [ "$found" -eq 5 ]; then
  echo "rx_reset_domains fixture: pass, its 5 crossings found and the capture stage allowed"
else
  echo "rx_reset_domains fixture: FAIL, exit $fixture, $found crossings, $missing expected lines missing" \
       "(see $build/fixture.log)"
  status=1
fi

# the design itself
python3 scripts/reset_domains.py --build "$build/design" > "$build/design.log" 2>&1
design=$?
cat "$build/design.log"
if [ "$design" -eq 0 ]; then
  echo "rx_reset_domains design: pass"
else
  echo "rx_reset_domains design: FAIL, exit $design (see $build/design.log)"
  status=1
fi

exit $status
