#!/usr/bin/env python3
"""Writes the inputs and the job file with which eqcheck proves the flow's netlist equal to the RTL.

The reference comes from `gatesyn ref`. Scan is compared in functional mode: scan_en is held at 0, and the
scan_out ports, which the RTL ties low and the layout drives from the chains, are taken off both designs.
eqcheck refuses inputs in its working folder and paths through symbolic links, so every input is copied into
the folder `in` below the real working folder.
"""
import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

CLOCKS = ["clk_hi", "clk_lo", "clk_sys", "clk_scan"]
SCAN_OUTPUTS = "scan_out"


def strip_port(text, port):
    """The netlist without the output port, whose driver then drives a plain wire."""
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    ports = [p.strip() for p in header.group(1).split(",")]
    if port not in ports:
        raise ValueError(f"the netlist has no port {port}")
    kept = ",\n    ".join(p for p in ports if p != port)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    text, count = re.subn(rf"^(\s*)output(\s+\[\d+:\d+\])?\s+{port}\s*;", rf"\1wire\2 {port};", text, count=1, flags=re.M)
    if count != 1:
        raise ValueError(f"no output declaration of {port}")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", required=True)
    parser.add_argument("--taps", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", required=True, help="the stages folder of the synthesis run")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--rtl", required=True, help="the RTL files, parted by blanks")
    parser.add_argument("--folder", required=True)
    parser.add_argument("--wall", type=int, default=1800)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    folder = Path(args.folder).resolve()
    inputs = folder / "in"
    inputs.mkdir(parents=True, exist_ok=True)
    libs = [str(Path(lib).resolve()) for lib in args.lib]
    for lib in libs:
        shutil.copy(lib, inputs)
    rtl = args.rtl.split()

    command = ["gatesyn", "ref", "--top", args.top, "-G", f"TAPS={args.taps}", "--remove-port", SCAN_OUTPUTS,
               "-o", str(inputs / "ref.v"), "--findings", str(inputs / "ref.findings")]
    command += [word for lib in libs for word in ("--lib", lib)] + rtl
    result = subprocess.run(command, capture_output=True, text=True)
    (folder / "ref.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        sys.exit(f"the reference could not be written (exit {result.returncode}), see {folder / 'ref.log'}")

    netlist = Path(args.netlist).read_text()
    (inputs / "net.v").write_text(strip_port(netlist, SCAN_OUTPUTS))
    stages = Path(args.stages).resolve()
    if not stages.is_dir():
        sys.exit(f"no stages folder at {stages}")
    shutil.copytree(stages, inputs / "stages", dirs_exist_ok=True)

    findings = (inputs / "ref.findings").read_text() if (inputs / "ref.findings").exists() else ""
    loose = any(re.match(rf"\s*{kind}\b", line) for line in findings.splitlines()
                for kind in ("x", "undriven", "full_case", "parallel_case"))
    names = ", ".join(Path(lib).name for lib in libs)
    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: [{', '.join(f'in/{Path(lib).name}' for lib in libs)}]",
        "mode: replace",
        f"golden_x: {'dont_care' if loose else 'free'}",
        "coarse_cells: true",
        f"clock: [{', '.join(CLOCKS)}]",
        "control_rule: off",
        "constants: {scan_en: 0}",
        "hints: ['in/stages']",
        f"budget_wall_s: {args.wall}",
        f"threads: {args.threads}",
        "report_json: report.json",
    ]
    (folder / "job.yaml").write_text("\n".join(job) + "\n")
    print(f"job written to {folder / 'job.yaml'} with {names}")


if __name__ == "__main__":
    main()
