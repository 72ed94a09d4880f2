#!/usr/bin/env python3
# ==========================================================================
# damage.py : two scan flops cut off from scan_en
# ==========================================================================

import re
import sys
from pathlib import Path

source, target = Path(sys.argv[1]), Path(sys.argv[2])
text = source.read_text()

# The 100th scan flop of the netlist never shifts, and the 200th never
# captures. Neither change moves a chain, so the chain trace still passes.
flops = list(re.finditer(r"\bSDFHx\d_ASAP7_75t_\w+\s+\S+\s*\((.*?)\);", text, re.S))
if len(flops) < 200:
    sys.exit(f"damage: {len(flops)} scan flops in {source}, 200 needed")

edits = []
for index, value in ((99, "1'b0"), (199, "1'b1")):
    flop = flops[index]
    body = flop.group(1)
    changed, count = re.subn(r"\.SE\([^)]*\)", f".SE({value})", body)
    if count != 1:
        sys.exit(f"damage: scan flop {index + 1} has {count} SE pins")
    edits.append((flop.start(1), flop.end(1), changed))
    print(f"damage: SE of {flop.group(0).split()[1]} tied to {value}")

for start, end, changed in sorted(edits, reverse=True):
    text = text[:start] + changed + text[end:]
target.write_text(text)
