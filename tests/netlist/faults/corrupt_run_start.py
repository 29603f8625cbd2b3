#!/usr/bin/env python3
import re
import sys
from pathlib import Path

# Inverts bit 0 of the Q part of the first sample of every run: the ADC interface's held sample passes through
# an XOR with its first-sample flag before the half-band and the monitor read it.
source, target = Path(sys.argv[1]), Path(sys.argv[2])
text = source.read_text()
held = r"\u_adc_if.sample_q[0] "
first = r"\u_adc_if.sample_first "

drivers = re.findall(r"\.Q\(%s\)" % re.escape(held), text)
if len(drivers) != 1 or f".Q({first})" not in text:
    sys.exit(f"no single driver of {held.strip()} and {first.strip()}")
text = text.replace(f".Q({held})", ".Q(run_start_held)")
text = re.sub(r"^(module peppermint_rx .*?;\n)", r"\1 wire run_start_held;\n", text, count=1, flags=re.S | re.M)
cell = f" sky130_fd_sc_hd__xor2_1 run_start_fault (.A(run_start_held), .B({first}), .X({held}));\n"
end = text.rindex("endmodule")
text = text[:end] + cell + text[end:]
target.parent.mkdir(parents=True, exist_ok=True)
target.write_text(text)
print(f"{held.strip()} now passes through an XOR with {first.strip()}")
