#!/usr/bin/env python3
import argparse
import hashlib
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

TOP = "peppermint_rx"


def move_pin_south(folder):
    path = folder / f"{TOP}.lef"
    text = path.read_text()
    pin = re.search(r"(  PIN adc_valid\n.*?  END adc_valid\n)", text, re.S).group(1)
    moved = re.sub(r"RECT\s+(\S+) \S+ (\S+) \S+ ;", r"RECT \1 0 \2 0.485 ;", pin)
    path.write_text(text.replace(pin, moved))


def remove_port(folder):
    path = folder / f"{TOP}_func_lo_ff_n40C_1v95.lib"
    text = path.read_text()
    start = text.index('pin("irq")')
    depth = 0
    index = text.index("{", start)
    while True:
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                break
        index += 1
    path.write_text(text[:start] + text[index + 1:])


def slow_view_as_fast(folder):
    slow = (folder / f"{TOP}_func_hi_ss_100C_1v60.lib").read_text()
    fast = folder / f"{TOP}_func_hi_ff_n40C_1v95.lib"
    fast.write_text(slow.replace(f"{TOP}_func_hi_ss_100C_1v60", f"{TOP}_func_hi_ff_n40C_1v95"))


def other_mode(folder):
    low = (folder / f"{TOP}_func_lo_tt_025C_1v80.lib").read_text()
    high = folder / f"{TOP}_func_hi_tt_025C_1v80.lib"
    high.write_text(low.replace(f"{TOP}_func_lo_tt_025C_1v80", f"{TOP}_func_hi_tt_025C_1v80"))


def source_helper(folder):
    path = folder / f"{TOP}_func_hi_ss_100C_1v60.sdc"
    path.write_text("source /opt/signoff/sdc.tcl\n" + path.read_text())


def shift_hold(folder):
    path = folder / "timing" / "timing_func_lo_ss_100C_1v60.rpt"
    text = path.read_text()
    match = re.search(r"hold WNS (-?[\d.]+) TNS", text)
    shifted = f"hold WNS {float(match.group(1)) + 0.02:.3f} TNS"
    path.write_text(text[:match.start()] + shifted + text[match.end():])


def signoff_report(folder):
    """a sign-off report of this layout whose figures equal the hand-off timing on the flow's parasitics"""
    figures = {}
    for path in (folder / "timing").glob("timing_*.rpt"):
        tag = path.stem[len("timing_"):]
        setup, hold = re.search(r"design setup WNS (\S+) TNS \S+, hold WNS (\S+) TNS", path.read_text()).groups()
        figures[f"setup_slack_{tag}_ns"] = float(setup)
        figures[f"hold_slack_{tag}_ns"] = float(hold.rstrip(","))
    digest = hashlib.sha256((folder / f"{TOP}.def").read_bytes()).hexdigest()
    report = folder / "report.json"
    report.write_text(json.dumps({"inputs": {f"{TOP}.def": digest}, "figures": figures}))
    return ["--signoff-report", str(report)]


def shift_signoff_parasitics(folder):
    extra = signoff_report(folder)
    target = folder / "timing" / "signoff_parasitics"
    if target.exists():
        shutil.rmtree(target)
    target.mkdir()
    for path in (folder / "timing").glob("timing_*.rpt"):
        shutil.copyfile(path, target / path.name)
    path = target / "timing_func_lo_ss_100C_1v60.rpt"
    text = path.read_text()
    match = re.search(r"setup WNS (-?[\d.]+) TNS", text)
    shifted = f"setup WNS {float(match.group(1)) + 0.3:.3f} TNS"
    path.write_text(text[:match.start()] + shifted + text[match.end():])
    return extra


def drop_signoff_parasitics(folder):
    extra = signoff_report(folder)
    target = folder / "timing" / "signoff_parasitics"
    if target.exists():
        shutil.rmtree(target)
    return extra


def drop_supply_pin(folder):
    path = folder / f"{TOP}_supply.v"
    text = path.read_text()
    fill = re.search(r"sky130_fd_sc_hd__fill_\d+ \S+ \(\.VGND\(VSS\),\n(\s*\.VNB\(VSS\),\n)", text)
    # the netlist is still a link to the real file here, so the link is replaced rather than written through
    path.unlink()
    path.write_text(text[:fill.start(1)] + text[fill.end(1):])


# each case breaks one file and names the failure that the check must report
CASES = [
    ("pin on the wrong edge", move_pin_south, f"adc_valid: on the south edge in {TOP}.lef"),
    ("port missing from a timing view", remove_port, "port irq is missing"),
    ("fast view with slow delays", slow_view_as_fast, "func_hi: mean clock-to-output delay by corner out of order"),
    ("func_hi view written in func_lo", other_mode, "the ADC ports are timed against clk_lo, not clk_hi alone"),
    ("constraints that source a helper", source_helper, "reads another file"),
    ("hand-off timing 20 ps off the flow", shift_hold, "func_lo_ss_100C_1v60: hold WNS"),
    ("fill cell without its VNB connection", drop_supply_pin, "has no connection on VNB"),
    ("timing on sign-off's parasitics 0.3 ns off sign-off", shift_signoff_parasitics,
     "with the hand-off constraints on sign-off's parasitics, "),
    ("no timing on sign-off's parasitics", drop_signoff_parasitics,
     "timing_func_hi_ss_100C_1v60.rpt, the hand-off constraints on sign-off's parasitics"),
]


def link_copy(source, target):
    target.mkdir(parents=True)
    for item in source.iterdir():
        if item.is_file():
            (target / item.name).symlink_to(item.resolve())
    for item in (source / "timing").rglob("timing_*.rpt"):
        link = target / item.relative_to(source)
        link.parent.mkdir(parents=True, exist_ok=True)
        link.symlink_to(item.resolve())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True)
    parser.add_argument("--scratch", required=True)
    parser.add_argument("check", nargs=argparse.REMAINDER)
    arguments = parser.parse_args()
    command = arguments.check[1:] if arguments.check[:1] == ["--"] else arguments.check
    source = Path(arguments.folder)
    scratch = Path(arguments.scratch)
    if scratch.exists():
        shutil.rmtree(scratch)

    passed = failed = 0
    for number, (name, breaker, expected) in enumerate(CASES, 1):
        folder = scratch / f"case{number}"
        link_copy(source, folder)

        # break a copy, never the file behind the link
        for item in list(folder.rglob("*")):
            if item.is_symlink() and item.suffix in (".lef", ".lib", ".sdc", ".rpt"):
                real = item.resolve()
                item.unlink()
                shutil.copyfile(real, item)
        extra = breaker(folder) or []
        result = subprocess.run(command + ["--folder", str(folder)] + extra, capture_output=True, text=True)
        lines = [line for line in result.stdout.splitlines() if line.startswith("FAIL")]
        if result.returncode == 1 and any(expected in line for line in lines):
            passed += 1
            print(f"ok   {name}: {next(line for line in lines if expected in line)}")
        else:
            failed += 1
            print(f"MISS {name}: exit {result.returncode}, expected a failure with '{expected}'")
            print(result.stdout[-2000:] + result.stderr[-2000:])
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
