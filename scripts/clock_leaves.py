#!/usr/bin/env python3
"""Judges the clock tree's leaves: the delay of each register leaf at the slow corner and the clock slew at its
loads at the typical corner.

Reads the leaf tables that flow/clock_report.tcl writes (leaf, kind, sinks, load, clock arrival, delay and worst
slew at the loads, for the rising edge). Register leaves are the bank gates with their copies and the leaves held
open; SRAM port gates and spare leaves are listed but not judged on delay. Exits 1 on a miss and 2 when a file
is missing or can't be read.
"""
import argparse
import statistics
import sys
from pathlib import Path

COLUMNS = ["leaf", "kind", "sinks", "load_pf", "clock_ns", "delay_ns", "slew_ns"]
KINDS = ("bank", "held", "port", "spare")


class Unreadable(Exception):
    pass


def read_leaves(path):
    lines = Path(path).read_text().splitlines()
    if len(lines) < 2 or lines[0].split("\t") != COLUMNS:
        raise Unreadable(f"{path}: no leaf table")
    leaves = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS) or fields[1] not in KINDS:
            raise Unreadable(f"{path}:{number}: {line!r}")
        try:
            leaves[fields[0]] = {"kind": fields[1], "sinks": int(fields[2]), "load": float(fields[3]),
                                 "clock": float(fields[4]), "delay": float(fields[5]), "slew": float(fields[6])}
        except ValueError:
            raise Unreadable(f"{path}:{number}: {line!r}")
    return leaves


def spread(values, unit):
    return f"{min(values):.3f} to {max(values):.3f} {unit}, mean {statistics.mean(values):.3f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--slow", required=True, help="leaf table at the slow corner")
    parser.add_argument("--typical", required=True, help="leaf table at the typical corner")
    parser.add_argument("--delay", type=float, required=True, help="most delay of a register leaf at ss, ns")
    parser.add_argument("--slew", type=float, required=True, help="most clock slew at tt, ns")
    args = parser.parse_args()

    try:
        slow = read_leaves(args.slow)
        typical = read_leaves(args.typical)
    except (OSError, Unreadable) as error:
        print(f"ERROR {error}")
        return 2
    if set(slow) != set(typical):
        print(f"ERROR the two tables hold different leaves ({len(slow)} and {len(typical)})")
        return 2

    print(f"{'kind':6} {'leaves':>6}  sinks        load (pF)                       ss delay (ns)"
          "                    tt slew (ns)")
    for kind in KINDS:
        names = [name for name, leaf in slow.items() if leaf["kind"] == kind]
        if not names:
            continue
        sinks = [slow[name]["sinks"] for name in names]
        print(f"{kind:6} {len(names):6}  {min(sinks):2} to {max(sinks):2}  "
              f"{spread([slow[name]['load'] for name in names], 'pF'):30}  "
              f"{spread([slow[name]['delay'] for name in names], 'ns'):30}  "
              f"{spread([typical[name]['slew'] for name in names], 'ns')}")

    failed = False
    for name, leaf in sorted(slow.items()):
        if leaf["kind"] in ("bank", "held") and leaf["delay"] > args.delay:
            print(f"FAIL {name}: {leaf['delay']:.3f} ns at ss into {leaf['load']:.4f} pF, over {args.delay} ns")
            failed = True
        if typical[name]["slew"] > args.slew:
            print(f"FAIL {name}: {typical[name]['slew']:.3f} ns of slew at tt, over {args.slew} ns")
            failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
