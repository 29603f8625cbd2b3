#!/usr/bin/env bash
set -uo pipefail

cd "$(dirname "$0")/../../.."
build=build/netsim/faults/rate_sel_reset

rm -rf "$build"
mkdir -p "$build"
cp -r rtl "$build/rtl"
sed -i '/if (!sys_core_rst_n) begin/{n;/^ *rate_sel <= 1.b0;$/d}' "$build/rtl/rx_apb_regs.sv"
removed=$(diff rtl/rx_apb_regs.sv "$build/rtl/rx_apb_regs.sv" | grep -c '^<')
if [ "$removed" -ne 1 ]; then
  echo "fault rate_sel_reset: FAIL, the patch removed $removed lines instead of one"
  exit 1
fi

scripts/reset_xcheck.sh --rtl "$build/rtl" --build "$build/sim" --rtl-only | tee "$build/check.log"
status=${PIPESTATUS[0]}

if [ "$status" -eq 1 ] && grep -q '^reset xcheck rtl: FAIL' "$build/check.log" \
   && grep -q 'XCHECK unknown adc_clk' "$build/sim/rtl/simulation.log"; then
  echo "fault rate_sel_reset: pass, the check failed on an unknown core clock"
  exit 0
fi
echo "fault rate_sel_reset: FAIL, check exit $status"
exit 1
