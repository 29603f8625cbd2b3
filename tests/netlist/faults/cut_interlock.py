#!/usr/bin/env python3
import re
import sys
from pathlib import Path

# Ties the other-side inputs of both enable gates of the core clock mux inactive, so that each side enables as
# soon as its select arrives, without waiting for the other side to stop.
source, target = Path(sys.argv[1]), Path(sys.argv[2])
text = source.read_text()
cuts = {
    "u_clock_ctrl.u_core_mux.u_hi_next": ("A_N", "1'b0"),
    "u_clock_ctrl.u_core_mux.u_lo_next": ("B", "1'b0"),
}
for instance, (pin, value) in cuts.items():
    start = text.find(f"\\{instance} ")
    if start < 0:
        sys.exit(f"no instance {instance}")
    end = text.index(";", start)
    edited, count = re.subn(r"\.%s\([^()]*\)" % pin, f".{pin}({value})", text[start:end])
    if count != 1:
        sys.exit(f"no single pin {pin} on {instance}")
    text = text[:start] + edited + text[end:]
    print(f"tied {instance}/{pin} to {value}")
target.parent.mkdir(parents=True, exist_ok=True)
target.write_text(text)
