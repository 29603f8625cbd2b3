#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

HEADER = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA")

parser = argparse.ArgumentParser(description="Start file of the frozen check: the header, die, rows, one cell and "
                                             "pins of a routed DEF, without wires or nets.")
parser.add_argument("--def", dest="design", required=True, help="routed DEF")
parser.add_argument("--layout", required=True, help="name of the layout that the DEF holds, such as route-23")
parser.add_argument("--cell", required=True, help="instance to keep, such as a macro")
parser.add_argument("-o", "--output", required=True, help="DEF to write")
arguments = parser.parse_args()


def fail(message):
    sys.exit(f"frozen_pins: {arguments.design}: {message}")


header = {}
rows = []
cell = None
pins = []
declared = None
in_pins = False
try:
    stream = open(arguments.design)
except OSError as error:
    fail(error.strerror)
with stream:
    for line in stream:
        text = line.rstrip("\n")
        if in_pins:
            pins.append(text)
            if text.startswith("END PINS"):
                break
            continue
        word = text.split(" ", 1)[0]
        if word in HEADER and word not in header and not rows:
            header[word] = text
        elif word == "ROW":
            rows.append(text)
        elif text.startswith(f"    - {arguments.cell} ") and cell is None:
            cell = text
        elif word == "PINS":
            declared = int(text.split()[1])
            pins.append(text)
            in_pins = True

# a cut file must not pass as a start
missing = [word for word in HEADER if word not in header]
if missing:
    fail(f"no {', '.join(missing)} line before the rows")
if not rows:
    fail("no ROW lines")
if cell is None or not cell.endswith(";"):
    fail(f"no one-line component {arguments.cell}")
if declared is None:
    fail("no PINS section")
if not pins[-1].startswith("END PINS"):
    fail("the PINS section has no end")
entries = sum(1 for text in pins if re.match(r"\s*- \S+ \+ NET ", text))
if entries != declared:
    fail(f"PINS {declared} declared, {entries} found")

lines = [f"# Generated from the routed DEF of {arguments.layout} by scripts/frozen_pins.py (make frozen-start). Do not edit.",
         f"# It holds the header, die, rows, {arguments.cell} and pins of that DEF, and nothing else."]
lines += [header[word] for word in HEADER]
lines += rows

# sign-off reads a start without cells as an empty netlist and refuses it, so one cell stays
lines += ["COMPONENTS 1 ;", cell, "END COMPONENTS"]

lines += pins + ["END DESIGN", ""]
Path(arguments.output).write_text("\n".join(lines))
