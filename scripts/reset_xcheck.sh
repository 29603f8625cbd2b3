#!/usr/bin/env bash
set -uo pipefail

usage="usage: scripts/reset_xcheck.sh [--rtl DIR] [--seed N] [--build DIR] (NETLIST | --rtl-only)"

root=$(cd "$(dirname "$0")/.." && pwd)
rtl=$root/rtl
seed=1
build=$root/build/netsim/reset
netlist=
rtl_only=0
while [ $# -gt 0 ]; do
  if [[ $1 =~ ^--(rtl|seed|build)$ && $# -lt 2 ]]; then
    echo "reset xcheck: FAIL, $1 needs a value"
    exit 1
  fi
  case $1 in
    --rtl) rtl=$(cd "$2" && pwd) || exit 1; shift 2 ;;
    --seed) seed=$2; shift 2 ;;
    --build) mkdir -p "$2" && build=$(cd "$2" && pwd); shift 2 ;;
    --rtl-only) rtl_only=1; shift ;;
    -*) echo "reset xcheck: FAIL, unknown option $1"; echo "$usage"; exit 1 ;;
    *) netlist=$(realpath -e "$1" 2>/dev/null) || { echo "reset xcheck: FAIL, no netlist $1"; exit 1; }; shift ;;
  esac
done

if [ -z "${FOUR_STATE_SIM:-}" ]; then
  echo "reset xcheck: FAIL, FOUR_STATE_SIM is not set"
  exit 1
fi
if [ -z "$netlist" ] && [ "$rtl_only" -eq 0 ]; then
  echo "reset xcheck: FAIL, no netlist given"
  echo "$usage"
  exit 1
fi
cells=${PDK_ROOT:-}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
for file in "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$rtl/peppermint_rx.sv"; do
  [ -f "$file" ] || { echo "reset xcheck: FAIL, missing $file"; exit 1; }
done

# one simulation: the design's files come last
run() {
  local name=$1
  shift
  local folder=$build/$name
  mkdir -p "$folder"
  rm -f "$folder/files.f" "$folder/simulation.log"
  {
    echo "-DFUNCTIONAL"
    echo "-DUNIT_DELAY="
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
    printf '%s\n' "$@"
    echo "$root/tests/netlist/reset_xcheck_tb.sv"
  } > "$folder/files.f"

  local started=$SECONDS
  (cd "$folder" && timeout 1200 $FOUR_STATE_SIM -f files.f --top reset_xcheck_tb --seed "$seed") > "$folder/simulation.log" 2>&1
  local status=$?
  local elapsed=$((SECONDS - started))
  local unknown
  local failed
  unknown=$(grep -c 'XCHECK unknown' "$folder/simulation.log")
  failed=$(grep -c '^XCHECK FAIL' "$folder/simulation.log")
  local done_line
  done_line=$(grep '^XCHECK DONE' "$folder/simulation.log" | tail -n 1)
  grep -E '^XCHECK (first|CMD)' "$folder/simulation.log" | sed "s/^XCHECK /  $name: /"
  grep -m 5 -E 'XCHECK (unknown|FAIL)' "$folder/simulation.log" | sed "s/^/  $name: /"
  if [ "$status" -eq 0 ] && [ "$unknown" -eq 0 ] && [ "$failed" -eq 0 ] && [ -n "$done_line" ]; then
    echo "reset xcheck $name: pass, no unknown output, ${done_line#XCHECK DONE }, ${elapsed} s"
    return 0
  fi
  [ "$status" -eq 124 ] && echo "  $name: the simulation ran past 1200 s"
  echo "reset xcheck $name: FAIL, exit $status, $unknown unknown outputs, $failed failed checks, ${elapsed} s (see $folder/simulation.log)"
  return 1
}

status=0
rtl_files=("$rtl"/*.sv)
run rtl "${rtl_files[@]}" || status=1
if [ -n "$netlist" ]; then
  run netlist "$netlist" || status=1
fi
exit $status
