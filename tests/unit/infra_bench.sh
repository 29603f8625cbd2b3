#!/usr/bin/env bash
# Usage: tests/unit/infra_bench.sh BENCH [SEED]
# Lints the clocking, register, frame store and memory wrapper modules, then runs tests/unit/BENCH_tb.sv in
# Verilator and in the four-state simulator, whose command comes from FOUR_STATE_SIM and takes Verilator's file options.
set -euo pipefail

cd "$(dirname "$0")/../.."
bench=$1
seed=${2:-1}
build=build/unit_infra/$bench
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
modules=(rx_apb_regs rx_core_regs rx_frame_ctrl rx_clock_ctrl rx_clock_mux rx_clock_gate rx_reset_sync rx_sync
         rx_passthru rx_sram_ring rx_sram_256x32 rx_sram_1024x8)
files=("${modules[@]/#/rtl/}")
files=("${files[@]/%/.sv}")

sources=(
  -f "tests/unit/$bench.f"
  -v "$cells/primitives.v"
  -v "$cells/sky130_fd_sc_hd.v"
  -DFUNCTIONAL
  -DUNIT_DELAY=
  --timescale 1ns/1ps
)

# the last bench line must be BENCH PASS, with no failure or error anywhere
passed() {
  [ "$(grep '^BENCH ' "$1" | tail -n 1)" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|^%?Error|^ERROR' "$1"
}

rm -rf "$build"
mkdir -p "$build"
status=0

# Unused address bits, a forced VALID bit, the macros' idle dout0 and the reset status bit are intended.
# The cell and memory models are read for their ports only.
printf '`verilator_config\nlint_off -file "tb/models/*"\nlint_off -file "*/sky130_fd_sc_hd__blackbox.v"\n' \
  > "$build/lint.vlt"
for module in "${modules[@]}"; do
  if ! verilator --lint-only -Wall --timing --timescale 1ns/1ps "$build/lint.vlt" \
         -Wno-PINCONNECTEMPTY -Wno-SYNCASYNCNET -Wno-UNUSEDSIGNAL \
         -v "$cells/sky130_fd_sc_hd__blackbox.v" -v tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v \
         -v tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v -v tb/models/sky130_sram_1kbyte_1rw1r_8x1024_8.v \
         "${files[@]}" --top-module "$module" >> "$build/lint.log" 2>&1; then
    echo "$bench lint of $module: FAIL (see $build/lint.log)"
    status=1
  fi
done

if timeout 300 verilator --binary --timing --assert --build-jobs 4 -Wno-fatal -Wno-lint -Wno-style "${sources[@]}" \
     --top-module "${bench}_tb" -Mdir "$build/verilator" > "$build/verilator_build.log" 2>&1 \
   && timeout 300 "$build/verilator/V${bench}_tb" "+seed=$seed" > "$build/verilator.log" 2>&1 \
   && passed "$build/verilator.log"; then
  echo "$bench verilator: pass"
else
  echo "$bench verilator: FAIL (see $build/verilator.log)"
  status=1
fi

if [ -z "${FOUR_STATE_SIM:-}" ]; then
  echo "$bench four-state: FAIL, FOUR_STATE_SIM is not set"
  status=1
elif timeout 300 $FOUR_STATE_SIM "${sources[@]}" --top "${bench}_tb" "+seed=$seed" > "$build/four_state.log" 2>&1 \
   && passed "$build/four_state.log"; then
  echo "$bench four-state: pass"
else
  echo "$bench four-state: FAIL (see $build/four_state.log)"
  status=1
fi

exit $status
