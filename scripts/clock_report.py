#!/usr/bin/env python3
"""Judges the insertion delay and skew of each clock tree against the specification's limits.

Reads the latency files that flow/clock_report.tcl writes for each mode and corner (clock, sink, early and
late arrival of the active edge at the sink, from the clock's port). Insertion delay is the latest late
arrival at any sink of the clock. Skew is the latest late arrival less the earliest early arrival, so that
the on-chip variation derates count against it. SRAM clock pins are sinks like the registers. Clocks given
with --report, such as the scan clocks at the test mux outputs, are printed without a limit. Exits 1 on a miss
and 2 when a file is missing, empty or can't be read, when a named clock has sinks in no file, or when a file
holds none of the named clocks.
"""
import argparse
import fnmatch
import re
import sys
from pathlib import Path


class Unreadable(Exception):
    pass


def limit(text):
    match = re.fullmatch(r"([\w*]+):([0-9.]+):([0-9.]+)", text)
    if not match:
        raise argparse.ArgumentTypeError(f"{text}: expected CLOCK:SKEW_NS:INSERTION_NS")
    return match.group(1), float(match.group(2)), float(match.group(3))


def read_latencies(path, excluded):
    arrivals = {}
    lines = Path(path).read_text().splitlines()
    if len(lines) < 2 or lines[0].split("\t") != ["clock", "sink", "early_ns", "late_ns"]:
        raise Unreadable(f"{path}: no latency table")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 4:
            raise Unreadable(f"{path}:{number}: {line!r}")
        clock, sink, early, late = fields
        if any(fnmatch.fnmatchcase(sink, pattern) for pattern in excluded):
            continue
        try:
            arrivals.setdefault(clock, []).append((sink, float(early), float(late)))
        except ValueError:
            raise Unreadable(f"{path}:{number}: {line!r}")
    return arrivals


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--clock", type=limit, action="append", required=True,
                        help="CLOCK:SKEW_NS:INSERTION_NS; each must have sinks in at least one file")
    parser.add_argument("--report", action="append", default=[], metavar="CLOCK",
                        help="a clock to print without a limit; it too must have sinks in at least one file")
    parser.add_argument("--exclude", action="append", default=[],
                        help="sinks to leave out, as glob patterns (registers clocked at the ports)")
    parser.add_argument("latency", nargs="+", help="latency files, named latency_MODE_CORNER.tsv")
    args = parser.parse_args()

    clocks = args.clock + [(name, None, None) for name in args.report]
    misses = []
    seen = set()
    print(f"{'file':<36} {'clock':<9} {'sinks':>6} {'earliest':>9} {'latest':>8} {'skew':>7} {'limit':>6} "
          f"{'insertion':>10} {'limit':>6}")
    try:
        for path in args.latency:
            arrivals = read_latencies(path, args.exclude)
            if not any(name in arrivals for name, _, _ in clocks):
                raise Unreadable(f"{path}: none of the named clocks has sinks in it")
            for name, skew_limit, insertion_limit in clocks:
                if name not in arrivals:
                    continue
                seen.add(name)
                sinks = arrivals[name]
                earliest = min(sinks, key=lambda sink: sink[1])
                latest = max(sinks, key=lambda sink: sink[2])
                skew = latest[2] - earliest[1]
                insertion = latest[2]
                if skew_limit is None:
                    print(f"{Path(path).name:<36} {name:<9} {len(sinks):>6} {earliest[1]:>9.3f} {latest[2]:>8.3f} "
                          f"{skew:>7.3f} {'-':>6} {insertion:>10.3f} {'-':>6}")
                    continue
                print(f"{Path(path).name:<36} {name:<9} {len(sinks):>6} {earliest[1]:>9.3f} {latest[2]:>8.3f} "
                      f"{skew:>7.3f} {skew_limit:>6.2f} {insertion:>10.3f} {insertion_limit:>6.2f}")
                if skew > skew_limit:
                    misses.append(f"{Path(path).name} {name}: skew {skew:.3f} ns over {skew_limit} ns, "
                                  f"from {earliest[0]} to {latest[0]}")
                if insertion > insertion_limit:
                    misses.append(f"{Path(path).name} {name}: insertion delay {insertion:.3f} ns over "
                                  f"{insertion_limit} ns at {latest[0]}")
        for name, _, _ in clocks:
            if name not in seen:
                raise Unreadable(f"clock {name} has no sinks in any latency file")
    except (OSError, Unreadable) as error:
        print(f"clock report could not run: {error}", file=sys.stderr)
        return 2
    for miss in misses:
        print(f"FAIL {miss}")
    print(f"clock trees: {'FAIL' if misses else 'PASS'}, {len(misses)} misses")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
