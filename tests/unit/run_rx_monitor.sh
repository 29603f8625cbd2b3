#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."

module=rx_monitor
mode=${1:-all}
build=build/unit/$module
runs=(records restart)
mkdir -p "$build"

# the committed vectors must be what the generator writes
python3 tests/unit/gen_monitor.py --out "$build/cases" > /dev/null
for run in "${runs[@]}"; do
  for kind in stimulus expected magnitudes; do
    file=monitor_${run}_$kind.hex
    if ! cmp -s "$build/cases/$file" "tests/cases/unit/$file"; then
      echo "tests/cases/unit/$file differs from tests/unit/gen_monitor.py; rerun the generator"
      exit 1
    fi
  done
done

# the first unit test's vectors, without the enable's lead, must still be the records run's
cmp -s tests/cases/unit/monitor_expected.hex tests/cases/unit/monitor_records_expected.hex \
  && cmp -s tests/cases/unit/monitor_magnitudes.hex tests/cases/unit/monitor_records_magnitudes.hex \
  && cmp -s <(grep -v '^//' tests/cases/unit/monitor_stimulus.hex) \
            <(grep -v '^//' tests/cases/unit/monitor_records_stimulus.hex | sed 's/^.//') \
  || { echo "tests/cases/unit/monitor_*.hex no longer match the records run"; exit 1; }

# a failed assertion fails the run even where the simulator goes on after it
check() {
  local log=$1
  grep -E '^[0-9]+ passed, 0 failed$' "$log" > /dev/null && ! grep -i -E 'error|assert' "$log" > /dev/null
}

status=0

cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
sources=(
  -f "tests/unit/$module.f"
  -v "$cells/primitives.v"
  -v "$cells/sky130_fd_sc_hd.v"
  -DFUNCTIONAL
  -DUNIT_DELAY=
  --timescale 1ns/1ps
)

# the clock gate cell is read for its ports only
printf '`verilator_config\nlint_off -file "*/sky130_fd_sc_hd__blackbox.v"\n' > "$build/lint.vlt"
verilator --lint-only -Wall -Wno-SYNCASYNCNET --timescale 1ns/1ps "$build/lint.vlt" \
  -v "$cells/sky130_fd_sc_hd__blackbox.v" "rtl/$module.sv" rtl/rx_clock_gate.sv --top-module "$module" \
  > "$build/lint.log" 2>&1 || {
  echo "$module lint: FAIL"
  cat "$build/lint.log"
  exit 1
}

if [ "$mode" = verilator ] || [ "$mode" = all ]; then
  verilator --binary --timing --assert --build-jobs 4 -Wno-fatal \
    "${sources[@]}" --top-module "${module}_tb" -Mdir "$build/verilator" -o sim \
    > "$build/verilator.build.log" 2>&1 || { tail -20 "$build/verilator.build.log"; exit 1; }
  for run in "${runs[@]}"; do
    log=$build/verilator_$run.log
    if timeout 300 "$build/verilator/sim" "+run=$run" > "$log" 2>&1 && check "$log"; then
      echo "$module $run verilator: $(grep -E '^[0-9]+ passed' "$log")"
    else
      echo "$module $run verilator: FAIL"
      tail -20 "$log"
      status=1
    fi
  done
fi

if [ "$mode" = fourstate ] || [ "$mode" = all ]; then
  # the four-state simulator's command comes from the environment and takes Verilator's file options
  if [ -z "${FOUR_STATE_SIM:-}" ]; then
    echo "$module fourstate: FAIL, FOUR_STATE_SIM is not set"
    exit 1
  fi
  for run in "${runs[@]}"; do
    log=$build/fourstate_$run.log
    if timeout 300 $FOUR_STATE_SIM "${sources[@]}" --top "${module}_tb" "+run=$run" > "$log" 2>&1 \
         && check "$log"; then
      echo "$module $run fourstate: $(grep -E '^[0-9]+ passed' "$log")"
    else
      echo "$module $run fourstate: FAIL"
      tail -20 "$log"
      status=1
    fi
  done
fi

exit $status
