#!/usr/bin/env python3
"""Runs the clock tree report on tables that meet the limits, on one with a late SRAM clock pin, and on scan
shift tables whose clocks are reported without a limit."""
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases" / "clock_report"
COMMAND = [sys.executable, str(ROOT / "scripts" / "clock_report.py"), "--clock", "clk_hi:0.6:3.5",
           "--clock", "clk_sys:0.5:3.0", "--exclude", "u_clock_ctrl.u_core_mux.*"]


def run(*cases, reported=()):
    options = [option for name in reported for option in ("--report", name)]
    result = subprocess.run(COMMAND + options + [str(CASES / case) for case in cases], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def main():
    outcomes = []
    status, output = run("met.tsv")
    outcomes.append(("trees within the limits pass", status == 0))
    status, output = run("late_sram.tsv")
    outcomes.append(("a late SRAM clock pin fails on insertion delay and skew",
                     status == 1 and "insertion delay 3.610" in output and "to u_ring0.u_macro/clk0" in output))
    status, output = run("met.tsv", "scan_shift.tsv", reported=("scan_core", "scan_sys"))
    outcomes.append(("scan clocks are reported without a limit",
                     status == 0 and "scan_core" in output and "5.780" in output and "scan_sys" in output))
    status, output = run("met.tsv", reported=("scan_core",))
    outcomes.append(("a reported clock with no sinks stops the report",
                     status == 2 and "clock scan_core has no sinks" in output))
    status, output = run("met.tsv", "scan_shift.tsv")
    outcomes.append(("a file with none of the named clocks stops the report",
                     status == 2 and "none of the named clocks" in output))
    for name, passed in outcomes:
        print(f"{'PASS' if passed else 'FAIL'} {name}")
    passed = sum(1 for _, ok in outcomes if ok)
    print(f"{passed} passed, {len(outcomes) - passed} failed")
    return 0 if passed == len(outcomes) else 1


if __name__ == "__main__":
    sys.exit(main())
