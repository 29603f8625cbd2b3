#!/usr/bin/env bash
set -uo pipefail

usage="usage: scripts/switch_test.sh [--seed N] [--switches N] [--build DIR] (NETLIST | --rtl DIR)"

root=$(cd "$(dirname "$0")/.." && pwd)
seed=1
switches=100
build=$root/build/netsim/switch
design=
shown=
rtl=
while [ $# -gt 0 ]; do
  if [[ $1 =~ ^--(seed|switches|build|rtl)$ && $# -lt 2 ]]; then
    echo "switch test: FAIL, $1 needs a value"
    exit 1
  fi
  case $1 in
    --seed) seed=$2; shift 2 ;;
    --switches) switches=$2; shift 2 ;;
    --build) mkdir -p "$2" && build=$(cd "$2" && pwd); shift 2 ;;
    --rtl) rtl=$(cd "$2" && pwd) || exit 1; shift 2 ;;
    -*) echo "switch test: FAIL, unknown option $1"; echo "$usage"; exit 1 ;;
    *) design=$(realpath -e "$1" 2>/dev/null) || { echo "switch test: FAIL, no netlist $1"; exit 1; }; shown=$1; shift ;;
  esac
done

if [ -z "${FOUR_STATE_SIM:-}" ]; then
  echo "switch test: FAIL, FOUR_STATE_SIM is not set"
  exit 1
fi
if [ -z "$design" ] && [ -z "$rtl" ]; then
  echo "switch test: FAIL, no netlist given"
  echo "$usage"
  exit 1
fi
if ! [[ $seed =~ ^[0-9]+$ && $switches =~ ^[0-9]+$ ]]; then
  echo "switch test: FAIL, seed and switch count must be numbers"
  exit 1
fi
cells=${PDK_ROOT:-}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
for file in "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v"; do
  [ -f "$file" ] || { echo "switch test: FAIL, missing $file"; exit 1; }
done

# phases of the three clocks, drawn from the seed
read -r hi_phase lo_phase sys_phase < <(python3 -c "
import random
draw = random.Random($seed)
print(*(round(draw.uniform(0.0, period), 3) for period in (12.5, 31.25, 20.833)))
")

mkdir -p "$build"
rm -f "$build/files.f" "$build/simulation.log" "$build/ring_trace.txt" "$build/ring_check.log"
{
  echo "-DFUNCTIONAL"
  echo "-DUNIT_DELAY="
  [ -n "$rtl" ] && echo "-DRTL_NAMES"
  echo "--timescale 1ns/1ps"
  echo "-v $cells/primitives.v"
  echo "-v $cells/sky130_fd_sc_hd.v"
  for model in "$root"/tb/models/*.v; do
    echo "-v $model"
  done
  echo "$root/tb/rx_tb_pkg.sv"
  echo "$root/tb/rx_clock_source.sv"
  echo "$root/tb/rx_apb_master.sv"
  echo "$root/tb/rx_adc_source.sv"
  if [ -n "$rtl" ]; then
    printf '%s\n' "$rtl"/*.sv
  else
    echo "$design"
  fi
  echo "$root/tests/netlist/switch_test_tb.sv"
} > "$build/files.f"

started=$SECONDS
(cd "$build" && timeout 3600 $FOUR_STATE_SIM -f files.f --top switch_test_tb --seed "$seed" \
   -G "HI_PHASE_NS=$hi_phase" -G "LO_PHASE_NS=$lo_phase" -G "SYS_PHASE_NS=$sys_phase" -G "SWITCHES=$switches") \
  > "$build/simulation.log" 2>&1
status=$?
elapsed=$((SECONDS - started))

# the summary, each figure by name
log=$build/simulation.log
declare -A figure
while read -r name value; do
  [ -n "$name" ] && figure[$name]=$value
done < <(grep '^SWITCH SUMMARY' "$log" | sed 's/^SWITCH SUMMARY //' | xargs -n 2 2>/dev/null)
names=(switches_to_high switches_to_low back_to_back held shortest_high_ns shortest_low_ns longest_gap_ns
       boundary_strobes_to_high boundary_strobes_to_low request_phases_hi request_phases_lo restart_ns samples_sent
       samples_counted count_checks writes_made writes_checked)
problems=()
done_line=$(grep '^SWITCH DONE' "$log" | tail -n 1)
if [ -z "$done_line" ]; then
  problems+=("the simulation did not finish")
else
  for name in "${names[@]}"; do
    [[ ${figure[$name]:-} =~ ^[0-9]+(\.[0-9]+)?$ ]] || problems+=("no figure $name in the summary")
  done
  [[ $done_line =~ ,\ 0\ failures$ ]] || problems+=("failures counted: ${done_line##*, }")
fi
[ "$status" -eq 0 ] || problems+=("the simulator exited with $status")
[ "$status" -eq 124 ] && problems+=("the simulation ran past 3600 s")
failed=$(grep -c -E '^SWITCH FAIL|SWITCH unknown' "$log")
[ "$failed" -eq 0 ] || problems+=("$failed failed checks shown")

# limits
above() {
  awk -v value="$1" -v limit="$2" 'BEGIN { exit !(value >= limit) }'
}
if [ ${#problems[@]} -eq 0 ]; then
  above "${figure[switches_to_high]}" 50 || problems+=("only ${figure[switches_to_high]} switches to clk_hi")
  above "${figure[switches_to_low]}" 50 || problems+=("only ${figure[switches_to_low]} switches to clk_lo")
  above "${figure[shortest_high_ns]}" 6.249 || problems+=("core clock high for ${figure[shortest_high_ns]} ns")
  above "${figure[shortest_low_ns]}" 6.249 || problems+=("core clock low for ${figure[shortest_low_ns]} ns")
  above "${figure[back_to_back]}" 1 || problems+=("no back-to-back switches")
  above "${figure[held]}" 1 || problems+=("no write held in a switch")
  above "${figure[boundary_strobes_to_high]}" 1 || problems+=("no strobe on the first clk_hi edge after a gap")
  above "${figure[boundary_strobes_to_low]}" 1 || problems+=("no strobe on the first clk_lo edge after a gap")
  above "${figure[request_phases_hi]}" 8 || problems+=("requests met ${figure[request_phases_hi]} of 8 clk_hi phases")
  above "${figure[request_phases_lo]}" 8 || problems+=("requests met ${figure[request_phases_lo]} of 8 clk_lo phases")
  [ "${figure[samples_sent]}" = "${figure[samples_counted]}" ] || problems+=("samples sent and counted differ")
  [ "${figure[writes_made]}" = "${figure[writes_checked]}" ] || problems+=("writes made and checked differ")
fi

# ring writes against the reference model, fed with the captured samples and the switches between them
(cd "$root" && python3 - "$build/ring_trace.txt" <<'EOF'
import sys

from model.chain import Chain, Settings

CTRL = 0x00004207
WORDS = [(0x2000, 0)] + [(0, 0)] * 15

segments = [[]]
try:
    with open(sys.argv[1]) as trace:
        for line in trace:
            fields = line.split()
            if fields == ["reset"]:
                segments.append([])
            elif fields and fields[0] in ("rate", "sample", "ring"):
                segments[-1].append((fields[0], [int(value) for value in fields[1:]]))
            else:
                sys.exit(f"RING FAIL unreadable trace line: {line.strip()}")
except (OSError, ValueError) as error:
    sys.exit(f"RING FAIL {error}")

switches = samples = writes = checked = mismatches = 0
for number, events in enumerate(segments):
    chain = Chain(Settings(ctrl=CTRL), high_rate=False)
    chain.write_coefficients(0, WORDS)
    expected = []
    store = chain.ring.write
    chain.ring.write = lambda sample, store=store, expected=expected: (expected.append(sample), store(sample))
    observed = []
    for kind, values in events:
        if kind == "rate":
            chain.set_rate(bool(values[0]))
            switches += 1
        elif kind == "sample":
            chain.step((values[0], values[1]))
            samples += 1
        else:
            observed.append((values, samples))
    writes += len(observed)
    for index, ((bank, address, data), after) in enumerate(observed[:len(expected)]):
        re, im = expected[index]
        word = (re & 0xFFFF) | (im & 0xFFFF) << 16
        checked += 1
        if (bank, address, data) != (index & 3, index >> 2 & 511, word):
            mismatches += 1
            if mismatches <= 5:
                print(f"RING FAIL segment {number} write {index} after {after} samples: bank {bank} address "
                      f"{address} data 0x{data:08x}, the model has bank {index & 3} address {index >> 2 & 511} "
                      f"data 0x{word:08x}")
    if len(observed) != len(expected):
        mismatches += 1
        print(f"RING FAIL segment {number}: {len(observed)} ring writes, the model makes {len(expected)}")

print(f"RING SUMMARY segments {len(segments)} switches {switches} samples {samples} ring_writes {writes} "
      f"ring_checked {checked} mismatches {mismatches}")
sys.exit(1 if mismatches or not writes else 0)
EOF
) > "$build/ring_check.log" 2>&1
ring_status=$?
grep -q '^RING SUMMARY' "$build/ring_check.log" || problems+=("the ring check did not finish")
[ "$ring_status" -eq 0 ] || problems+=("ring values differ from the model")

echo "switch test on ${rtl:-$shown}"
echo "seed $seed, phases clk_hi $hi_phase ns, clk_lo $lo_phase ns, clk_sys $sys_phase ns"
grep -E '^SWITCH (SUMMARY|DONE)' "$log" | sed 's/^SWITCH /  /'
grep -E '^RING SUMMARY' "$build/ring_check.log" | sed 's/^RING /  /'
grep -m 10 -E '^SWITCH FAIL|SWITCH unknown' "$log" | sed 's/^/  /'
grep -v -E '^RING SUMMARY' "$build/ring_check.log" | head -n 6 | sed 's/^/  /'
for problem in "${problems[@]}"; do
  echo "  $problem"
done
if [ ${#problems[@]} -eq 0 ]; then
  echo "switch test: PASS, ${elapsed} s"
  exit 0
fi
echo "switch test: FAIL, ${elapsed} s (see $log)"
exit 1
