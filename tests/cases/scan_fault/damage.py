#!/usr/bin/env python3
# ==========================================================================
# damage.py : scan_en faults on two scan flops and a spare flop
# ==========================================================================

import re
import sys
from pathlib import Path

source, target = Path(sys.argv[1]), Path(sys.argv[2])
text = source.read_text()

# The 100th scan flop of the netlist never shifts, and the 200th never
# captures. The first spare flop takes scan_en in place of its tie. None of
# the changes moves a chain, so the chain trace still passes.
found = re.finditer(r"\bSDFHx\d_ASAP7_75t_\w+\s+(\S+)\s*\((.*?)\);", text, re.S)
flops = []
spares = []
for flop in found:
    (spares if flop.group(1).startswith("spare_") else flops).append(flop)
if len(flops) < 200 or not spares:
    sys.exit(f"damage: {len(flops)} scan flops and {len(spares)} spare flops in {source}, 200 and 1 needed")

edits = []
for flop, value in ((flops[99], "1'b0"), (flops[199], "1'b1"), (spares[0], "scan_en")):
    body = flop.group(2)
    changed, count = re.subn(r"\.SE\([^)]*\)", f".SE({value})", body)
    if count != 1:
        sys.exit(f"damage: {flop.group(1)} has {count} SE pins")
    edits.append((flop.start(2), flop.end(2), changed))
    print(f"damage: SE of {flop.group(1)} tied to {value}")

for start, end, changed in sorted(edits, reverse=True):
    text = text[:start] + changed + text[end:]
target.write_text(text)
