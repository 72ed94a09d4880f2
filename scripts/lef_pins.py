#!/usr/bin/env python3
# ==========================================================================
#  lef_pins.py : abstract pins against the DEF, and the pin table
# ==========================================================================
import re
import sys

# --------------------------------------------------------------------------
#  Readers
# --------------------------------------------------------------------------


def read_lef(path, dbu):
    """Size and pins of the one macro, shapes in database units."""
    size = None
    pins = {}
    pin = None
    layer = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE":
                size = (round(float(words[1]) * dbu), round(float(words[3]) * dbu))
            elif words[0] == "PIN":
                pin = {"name": words[1], "direction": None, "use": None, "shapes": set()}
                pins[words[1]] = pin
            elif pin is None:
                continue
            elif words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif words[0] == "USE":
                pin["use"] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                box = tuple(round(float(value) * dbu) for value in words[1:5])
                pin["shapes"].add((layer,) + box)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin["name"]:
                pin = None
    if size is None:
        sys.exit(f"lef_pins: no SIZE in {path}")
    return size, pins


# A pin shape is given about the pin's location and turned by its
# orientation.
TURNS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


def read_def(path):
    """Database units, die box and pins of a DEF, shapes in absolute units."""
    dbu = None
    die = None
    pins = {}
    statement = []
    inside = False
    with open(path) as def_file:
        for line in def_file:
            if not inside:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    dbu = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    die = tuple(numbers[:4])
                elif line.startswith("PINS "):
                    inside = True
                continue
            if line.startswith("END PINS"):
                break
            statement.append(line)
            if line.rstrip().endswith(";"):
                add_def_pin(" ".join(statement), pins)
                statement = []
    if dbu is None or die is None or not inside:
        sys.exit(f"lef_pins: no units, die area or PINS section in {path}")
    return dbu, die, pins


def add_def_pin(text, pins):
    name = text.split()[1]
    pin = pins.setdefault(name, {"name": name, "direction": None, "use": None, "shapes": set()})
    direction = re.search(r"\+ DIRECTION (\w+)", text)
    use = re.search(r"\+ USE (\w+)", text)
    pin["direction"] = direction.group(1) if direction else None
    pin["use"] = use.group(1) if use else None
    for port in text.split("+ PORT")[1:] or [text]:
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
        if not place:
            continue
        x, y, turn = int(place.group(1)), int(place.group(2)), TURNS[place.group(3)]
        for layer, x1, y1, x2, y2 in re.findall(
                r"\+ LAYER (\S+)(?: [A-Z]+ \d+)* \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
            corners = [turn(int(x1), int(y1)), turn(int(x2), int(y2))]
            xs = sorted(x + cx for cx, _ in corners)
            ys = sorted(y + cy for _, cy in corners)
            pin["shapes"].add((layer, xs[0], ys[0], xs[1], ys[1]))


# --------------------------------------------------------------------------
#  Check
# --------------------------------------------------------------------------


def check(level, lef_path, def_path):
    dbu, die, def_pins = read_def(def_path)
    size, lef_pins = read_lef(lef_path, dbu)
    faults = []

    # The abstract's origin is the die's lower left corner.
    width, height = die[2] - die[0], die[3] - die[1]
    if size != (width, height):
        faults.append(f"LEF size {size[0] / dbu} x {size[1] / dbu} um, DEF die {width / dbu} x {height / dbu} um")
    for pin in def_pins.values():
        pin["shapes"] = {(layer, x1 - die[0], y1 - die[1], x2 - die[0], y2 - die[1])
                         for layer, x1, y1, x2, y2 in pin["shapes"]}

    for name in sorted(set(def_pins) - set(lef_pins)):
        faults.append(f"{name}: in the DEF, not in the LEF")
    for name in sorted(set(lef_pins) - set(def_pins)):
        faults.append(f"{name}: in the LEF, not in the DEF")
    for name in sorted(set(lef_pins) & set(def_pins)):
        lef, routed = lef_pins[name], def_pins[name]
        for key in ("direction", "use"):
            if lef[key] != routed[key]:
                faults.append(f"{name}: {key} {lef[key]} in the LEF, {routed[key]} in the DEF")
        if not routed["shapes"]:
            faults.append(f"{name}: no shape in the DEF")
        if lef["shapes"] != routed["shapes"]:
            only_lef = sorted(lef["shapes"] - routed["shapes"])[:2]
            only_def = sorted(routed["shapes"] - lef["shapes"])[:2]
            faults.append(f"{name}: shapes differ, LEF only {only_lef}, DEF only {only_def}")

    shapes = sum(len(pin["shapes"]) for pin in lef_pins.values())
    for fault in faults[:40]:
        print(f"fault: {fault}")
    verdict = "FAIL" if faults else "PASS"
    print(f"{verdict}  checks.handoff_pins.{level}  {len(lef_pins)} LEF pins with {shapes} shapes "
          f"against {len(def_pins)} DEF pins, {len(faults)} faults")
    return 1 if faults else 0


# --------------------------------------------------------------------------
#  Pin table
# --------------------------------------------------------------------------

SIDES = ("west", "south", "east", "north")


def side_of(box, size):
    """The die edge that a shape touches, and its centre along that edge."""
    _, x1, y1, x2, y2 = box
    width, height = size
    if x1 <= 0:
        return "west", (y1 + y2) / 2
    if x2 >= width:
        return "east", (y1 + y2) / 2
    if y1 <= 0:
        return "south", (x1 + x2) / 2
    if y2 >= height:
        return "north", (x1 + x2) / 2
    return None, None


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def table(lef_path, rst_path):
    dbu = 1000
    size, pins = read_lef(lef_path, dbu)
    rows = []
    supplies = []
    for pin in pins.values():
        if pin["use"] in ("POWER", "GROUND"):
            layers = sorted({shape[0] for shape in pin["shapes"]})
            supplies.append((pin["name"], len(pin["shapes"]), "/".join(layers)))
            continue
        if len(pin["shapes"]) != 1:
            sys.exit(f"lef_pins: {pin['name']} has {len(pin['shapes'])} shapes, one expected")
        shape = next(iter(pin["shapes"]))
        side, position = side_of(shape, size)
        if side is None:
            sys.exit(f"lef_pins: {pin['name']} touches no die edge")
        rows.append((SIDES.index(side), position, side, pin["name"], pin["direction"].lower(), shape[0]))
    rows.sort(key=lambda row: (row[0], row[1], natural(row[3])))

    header = ("Side", "Position (um)", "Pin", "Direction", "Layer")
    body = [(side, f"{position / dbu:.3f}", name, direction, layer)
            for _, position, side, name, direction, layer in rows]
    widths = [max(len(cell) for cell in column) for column in zip(header, *body)]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()

    counts = {side: sum(1 for row in rows if row[2] == side) for side in SIDES}
    with open(rst_path, "w") as out:
        out.write("..\n")
        out.write("   " + "=" * 74 + "\n")
        out.write(f"   {rst_path.split('/')[-1]} : generated pin table of the abstract\n")
        out.write("   " + "=" * 74 + "\n\n")
        out.write(f"   Generated by scripts/lef_pins.py from the abstract LEF ({size[0] / dbu:.3f} x "
                  f"{size[1] / dbu:.3f} um).\n   Do not edit: run 'make pin-table' again.\n\n")
        out.write(f"The signal pins are given in the following table, {len(rows)} in all "
                  f"({', '.join(f'{counts[side]} {side}' for side in SIDES if counts[side])}). "
                  "Positions are pin centres along the edge, from the die's lower left corner, "
                  "x on the south and north edges and y on the west and east edges.\n\n")
        out.write(rule + "\n" + line(header) + "\n" + rule + "\n")
        for cells in body:
            out.write(line(cells) + "\n")
        out.write(rule + "\n\n")
        for name, count, layers in sorted(supplies):
            out.write(f"``{name}`` has {count} strap shapes on {layers} over the whole die.\n")
    print(f"lef_pins: {len(rows)} signal pins and {len(supplies)} supply pins in {rst_path}")
    return 0


if __name__ == "__main__":
    if len(sys.argv) == 5 and sys.argv[1] == "check":
        sys.exit(check(*sys.argv[2:]))
    if len(sys.argv) == 4 and sys.argv[1] == "table":
        sys.exit(table(*sys.argv[2:]))
    sys.exit("usage: lef_pins.py check LEVEL LEF DEF | lef_pins.py table LEF RST")
