#!/usr/bin/env python3
"""Shows that the DEF comparison rejects a clock wire moved by one track outside the change list."""
import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
COMPARE = ROOT / "scripts" / "def_compare.py"
FORBIDDEN = ["--forbid-layer", "met5", "--forbid-layer", "via4"]


def move_clock_wire(text):
    # the first straight wire of a clock net is shifted across its direction by one track of its layer
    pitches = {(axis, layer): int(step) for axis, step, layer in
               re.findall(r"^TRACKS ([XY]) -?\d+ DO \d+ STEP (\d+) LAYER (\S+) ;", text, re.M)}
    nets = text.index("\nNETS ")
    for net in re.finditer(r"^    - (\S+) [^\n]*\+ USE CLOCK.*?;\n", text[nets:], re.S | re.M):
        wire = re.search(r"^      NEW (met\d) \( (\d+) (\d+) \) \( (\*|\d+) (\*|\d+) \)\n", net.group(0), re.M)
        if not wire:
            continue
        layer, x, y, x2, y2 = wire.groups()
        if x2 == "*":
            step = pitches[("X", layer)]
            moved = f"      NEW {layer} ( {int(x) + step} {y} ) ( * {y2} )\n"
        else:
            step = pitches[("Y", layer)]
            moved = f"      NEW {layer} ( {x} {int(y) + step} ) ( {x2} * )\n"
        start = nets + net.start() + wire.start()
        return net.group(1), text[:start] + moved + text[start + len(wire.group(0)):], wire.group(0).strip()
    sys.exit("no clock net with a straight wire")


def add_grid_wire(text):
    # the first signal net gets a via up to met5 and a short met5 wire from its first point
    nets = text.index("\nNETS ")
    net = re.search(r"^    - (\S+) [^\n]*\+ USE SIGNAL\n      \+ ROUTED \S+ \( (\d+) (\d+) \)", text[nets:], re.M)
    name, x, y = net.groups()
    via = re.search(r"^    - (\S+) [^\n]*\+ LAYERS met4 via4 met5", text, re.M).group(1)
    end = text.index(";\n", nets + net.start())
    added = f"\n      NEW met4 ( {x} {y} ) {via}\n      NEW met5 ( {x} {y} ) ( {int(x) + 3400} * ) "
    return name, text[:end].rstrip() + added + text[end:]


def compare(start, patched, nets, scratch, *options):
    listing = scratch / "nets.txt"
    listing.write_text("".join(f"{name}\n" for name in nets))
    command = [sys.executable, str(COMPARE), "--start", str(start), "--patched", str(patched),
               "--nets", str(listing), *options]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="design", required=True, help="a routed DEF")
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--scratch", required=True)
    parser.add_argument("--trial", help="a patched DEF from a metal-only trial of the same layout")
    parser.add_argument("--trial-net", action="append", default=[], help="a net that the trial changed")
    args = parser.parse_args()
    scratch = Path(args.scratch)
    if scratch.exists():
        shutil.rmtree(scratch)
    scratch.mkdir(parents=True)
    lef = ["--lef", args.lef]
    start = Path(args.design)
    text = start.read_text()
    outcomes = []

    def judge(name, status, output, passed):
        outcomes.append(passed)
        lines = [line for line in output.splitlines() if line.startswith(("FAIL", "def compare: pass", "  net"))]
        print(f"{'ok  ' if passed else 'MISS'} {name}: exit {status}")
        for line in (lines if passed else output.splitlines())[:6]:
            print(f"     {line[:220]}")

    # unchanged copy
    copy = scratch / "unchanged.def"
    shutil.copyfile(start, copy)
    status, output = compare(start, copy, [], scratch, *lef, *FORBIDDEN)
    judge("unchanged copy, empty list", status, output, status == 0)

    # one clock wire moved
    clock, moved_text, wire = move_clock_wire(text)
    moved = scratch / "moved_clock_wire.def"
    moved.write_text(moved_text)
    print(f"     moved '{wire}' of {clock} by one track")
    status, output = compare(start, moved, [], scratch, *lef, *FORBIDDEN)
    judge("clock wire moved, empty list", status, output,
          status == 1 and f"FAIL clock net {clock} moved, and it is not in the change list" in output)

    # stale list
    status, output = compare(start, copy, [clock], scratch, *lef, *FORBIDDEN)
    judge("unchanged net listed", status, output,
          status == 1 and f"listed net {clock} did not change" in output)
    status, output = compare(start, copy, [clock], scratch, *lef, *FORBIDDEN, "--allow-unchanged")
    judge("unchanged net listed and allowed", status, output, status == 0)

    # grid layers on a listed net
    signal, grid_text = add_grid_wire(text)
    grid = scratch / "grid_wire.def"
    grid.write_text(grid_text)
    status, output = compare(start, grid, [signal], scratch, *lef, *FORBIDDEN)
    judge("listed net on via4 and met5", status, output,
          status == 1 and f"changed net {signal} uses the forbidden layer via4 met5" in output)

    # metal-only trial
    if args.trial:
        status, output = compare(start, args.trial, args.trial_net, scratch, *lef, *FORBIDDEN)
        judge("trial with its nets listed", status, output, status == 0 and len(args.trial_net) > 0)
        status, output = compare(start, args.trial, [], scratch, *lef, *FORBIDDEN)
        judge("trial with an empty list", status, output, status == 1 and all(
            f"net {name} moved, and it is not in the change list" in output for name in args.trial_net))

    print(f"{sum(outcomes)} passed, {len(outcomes) - sum(outcomes)} failed")
    return 0 if all(outcomes) else 1


if __name__ == "__main__":
    sys.exit(main())
