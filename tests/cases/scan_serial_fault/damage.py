#!/usr/bin/env python3
# ==========================================================================
# damage.py : serial join faults in a copy of the top netlist
# ==========================================================================

import re
import sys
from pathlib import Path

# Joins into a segment that starts with ring_clk flops, so that the
# simulator's lagging ring_clk shows them
BYPASSED = 9
RECLOCKED = 22

source, target = Path(sys.argv[1]), Path(sys.argv[2])
text = source.read_text()

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+|[^\s()]+)\s*\)")
OUTPUTS = {"Y", "Q", "QN", "GCLK"}

instances = {}
loads = {}
drivers = {}
for match in INSTANCE.finditer(text):
    master, name, body = match.groups()
    if master in ("module", "input", "output", "wire", "assign"):
        continue
    pins = dict(PIN.findall(body))
    instances[name] = (master, pins, match)
    for pin, net in pins.items():
        (drivers if pin in OUTPUTS else loads).setdefault(net, []).append((name, pin))


def clock_port(net):
    """The port that a clock net comes from through buffers and gates."""
    for _ in range(64):
        if net in ("clk", "ring_clk", "tck"):
            return net
        if net not in drivers:
            return None
        master, pins, _ = instances[drivers[net][0][0]]
        net = pins.get("A", pins.get("CLK"))
    return None


def first_flop(net):
    """The scan flop that a latch output reaches through the mux and buffers."""
    for _ in range(64):
        following = list({name: (name, pin) for name, pin in loads.get(net, [])}.values())
        if len(following) != 1:
            sys.exit(f"damage: {net} has {len(following)} loads, one expected on the chain")
        name, pin = following[0]
        master, pins, _ = instances[name]
        if master.startswith("SDF"):
            if pin != "SI":
                sys.exit(f"damage: {net} reaches {name}/{pin}, SI expected")
            return name
        outputs = [pins[out] for out in OUTPUTS if out in pins]
        if len(outputs) != 1:
            sys.exit(f"damage: {name} ({master}) has {len(outputs)} outputs")
        net = outputs[0]
    sys.exit(f"damage: no scan flop behind {net}")


def join_latch(chain):
    name = f"scan_join_lockup_{chain}"
    if name not in instances:
        sys.exit(f"damage: no {name} in {source}")
    master, pins, match = instances[name]
    flop = first_flop(pins["Q"])
    if clock_port(instances[flop][1]["CLK"]) != "ring_clk":
        sys.exit(f"damage: the join of chain {chain} feeds {flop}, which is not on ring_clk")
    return name, pins, match, flop


edits = []

# One latch bypassed
name, pins, match, flop = join_latch(BYPASSED)
edits.append((match.start(), match.end(), f" assign {pins['Q']} = {pins['D']} ;"))
print(f"damage: {name} bypassed, {flop} takes the engine's bit directly")

# One latch on the clock of the ring_clk flop that it feeds
name, pins, match, flop = join_latch(RECLOCKED)
body = match.group(0)
changed, count = re.subn(r"\.CLK\(\s*(\\\S+|[^\s()]+)\s*\)", f".CLK({instances[flop][1]['CLK']} )", body)
if count != 1:
    sys.exit(f"damage: {name} has {count} CLK pins")
edits.append((match.start(), match.end(), changed))
print(f"damage: {name} clocked from {instances[flop][1]['CLK']}, the clock of {flop}")

for start, end, changed in sorted(edits, reverse=True):
    text = text[:start] + changed + text[end:]
target.write_text(text)
