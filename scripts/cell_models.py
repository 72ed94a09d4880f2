#!/usr/bin/env python3
# ==========================================================================
# cell_models.py : kit cell models for gate-level simulation
# ==========================================================================

import re
import sys
from pathlib import Path

THRESHOLDS = ("R", "L", "SL")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL)")
UNIT = re.compile(r"(`timescale[^\n]*\n)?(`celldefine\n)?(module|primitive)\s+(\w+).*?\b(endmodule|endprimitive)\b(\n`endcelldefine)?", re.S)


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: cell_models.py OUTPUT MODEL_FILE...")
    output = Path(sys.argv[1])
    sources = [Path(name) for name in sys.argv[2:]]

    primitives = {}
    modules = {}
    for source in sources:
        for unit in UNIT.finditer(source.read_text()):
            kind, name = unit.group(3), unit.group(4)
            table = primitives if kind == "primitive" else modules
            table.setdefault(name, unit.group(0))

    if not modules or not primitives:
        sys.exit("cell_models: no module or primitive found in the model files")
    stray = [name for name in modules if not name.endswith("_ASAP7_75t_R")]
    if stray:
        sys.exit(f"cell_models: models without the RVT suffix: {', '.join(stray[:5])}")

    # The clock trees have no delay in the simulator, so a flop fed by a
    # flop on a shorter branch would see the new value at the same edge.
    # Each flop and latch output therefore lags its clock by 10 ps.
    lines = ["`timescale 1ns/10ps"]
    lines += primitives.values()
    delayed = 0
    for name, text in modules.items():
        base = name[: -len("_R")]
        if SEQUENTIAL.match(name):
            text, count = re.subn(r"^(\s*)buf \((QN?), ", r"\1buf #0.01 (\2, ", text, flags=re.M)
            if count != 1:
                sys.exit(f"cell_models: {name} has {count} output buffers, 1 expected")
            delayed += 1
        for threshold in THRESHOLDS:
            lines.append(text.replace(name, f"{base}_{threshold}"))

    output.write_text("\n\n".join(lines) + "\n")
    print(f"cell_models: {len(modules)} cells in {len(THRESHOLDS)} thresholds, "
          f"{len(primitives)} primitives, {delayed} sequential cells delayed")


if __name__ == "__main__":
    main()
