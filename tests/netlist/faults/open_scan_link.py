#!/usr/bin/env python3
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "scripts"))
import scan_shift

# Opens the scan input of the middle flop of one chain and leaves its other pins as they are.
source, target = Path(sys.argv[1]), Path(sys.argv[2])
chain = int(sys.argv[3]) if len(sys.argv) > 3 else 3

cells, loads, aliases = scan_shift.read_netlist(source, "peppermint_rx")
flops, _ = scan_shift.trace(cells, loads, aliases, chain)
victim = flops[len(flops) // 2]
text = source.read_text()
start = text.index(f"\\{victim} ")
end = text.index(";", start)
instance, count = re.subn(r"\.SCD\([^()]*\)", ".SCD(scan_link_open)", text[start:end])
if count != 1:
    sys.exit(f"no single scan input on {victim}")
text = text[:start] + instance + text[end:]
text = re.sub(r"^(module peppermint_rx .*?;\n)", r"\1 wire scan_link_open;\n", text, count=1, flags=re.S | re.M)
target.parent.mkdir(parents=True, exist_ok=True)
target.write_text(text)
print(f"opened the scan input of {victim}, flop {len(flops) // 2 + 1} of {len(flops)} in chain {chain}")
