#!/usr/bin/env python3
# ==========================================================================
# scan_chains.py : scan chains traced through a gate-level netlist
# ==========================================================================

import argparse
import re
import sys
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[(){}\[\],.;:=#]")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)

# Cells whose output follows one input: buffers, inverters, and the gates
# that may steer a chain (the serial chain select). A gate counts as
# inverting when its output falls with the input it passes.
BUFFERS = re.compile(r"^(BUF|HB)")
INVERTERS = re.compile(r"^INV")
INVERTING_GATES = re.compile(r"^(NAND|NOR|AOI|OAI)")
PLAIN_GATES = re.compile(r"^(AND|OR|AO|OA)\d")
SCAN_FLOPS = re.compile(r"^SDF")
LATCHES = re.compile(r"^(DLL|DHL)")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}       # port bit -> direction
        self.ranges = {}      # bus name -> list of bit indices, msb first
        self.instances = []   # (master, name, {pin bit: net})
        self.alias = {}       # assign lhs -> rhs


def tokens_of(text):
    return TOKEN.findall(COMMENT.sub(" ", text))


def name_of(token):
    return token[1:] if token.startswith("\\") else token


def parse_netlists(paths):
    modules = {}
    for path in paths:
        tokens = tokens_of(Path(path).read_text())
        position = 0

        def take():
            nonlocal position
            position += 1
            return tokens[position - 1]

        def peek():
            return tokens[position] if position < len(tokens) else ""

        def net_reference():
            # A net, a bit of a bus, a constant or a concatenation
            token = take()
            if token == "{":
                items = []
                while peek() != "}":
                    items.extend(net_reference())
                    if peek() == ",":
                        take()
                take()
                return items
            if re.match(r"\d+'", token):
                return [None]
            name = name_of(token)
            if peek() == "[":
                take()
                index = take()
                take()
                return [f"{name}[{index}]"]
            return [("bus", name)]

        module = None
        while position < len(tokens):
            token = take()
            if token == "module":
                module = Module(name_of(take()))
                modules[module.name] = module
                while take() != ";":
                    pass
            elif token == "endmodule":
                module = None
            elif token in ("input", "output", "inout", "wire"):
                bits = None
                if peek() == "[":
                    take()
                    high = int(take())
                    take()
                    low = int(take())
                    take()
                    step = -1 if high >= low else 1
                    bits = list(range(high, low + step, step))
                while True:
                    name = name_of(take())
                    if bits is not None:
                        module.ranges[name] = bits
                    if token != "wire":
                        for bit in ([f"{name}[{index}]" for index in bits] if bits is not None else [name]):
                            module.ports[bit] = token
                    if take() == ";":
                        break
            elif token == "assign":
                left = net_reference()
                take()
                right = net_reference()
                take()
                left = flatten(module, left)
                right = flatten(module, right)
                if len(left) != len(right):
                    raise SystemExit(f"scan_chains: an assign in {module.name} joins {len(left)} bits to {len(right)}")
                for target, source in zip(left, right):
                    if target is not None:
                        module.alias[target] = source
            elif module is not None and re.match(r"^[\\A-Za-z_]", token):
                master = name_of(token)
                if peek() == "#":
                    raise SystemExit(f"scan_chains: parameters on {master} are not expected")
                instance = name_of(take())
                take()
                pins = {}
                while peek() != ")":
                    take()
                    pin = take()
                    take()
                    nets = net_reference() if peek() != ")" else []
                    take()
                    pins[pin] = nets
                    if peek() == ",":
                        take()
                take()
                take()
                module.instances.append((master, instance, pins))
    return modules


def flatten(module, nets):
    """Net bits of a reference, a bus most significant bit first."""
    flat = []
    for net in nets:
        if isinstance(net, tuple):
            bus = net[1]
            if bus in module.ranges:
                flat.extend(f"{bus}[{index}]" for index in module.ranges[bus])
            else:
                flat.append(bus)
        else:
            flat.append(net)
    return flat


def expand(module, pin, nets, width_of):
    """Pin bits of one connection."""
    flat = flatten(module, nets)
    bits = width_of(pin)
    if bits is None:
        if len(flat) != 1:
            raise SystemExit(f"scan_chains: pin {pin} takes {len(flat)} nets")
        return {pin: flat[0]}
    if len(flat) != len(bits):
        raise SystemExit(f"scan_chains: pin {pin} has {len(bits)} bits and {len(flat)} nets")
    return {f"{pin}[{index}]": net for index, net in zip(bits, flat)}


def cell_pins(model_files):
    """Output pins and bus ranges of each cell and macro model."""
    pins = {}
    for model_file in model_files:
        text = COMMENT.sub(" ", Path(model_file).read_text())
        for match in re.finditer(r"\bmodule\s+(\w+)\s*\(.*?\);(.*?)\bendmodule", text, re.S):
            outputs = set()
            ranges = {}
            for declaration in re.finditer(r"\b(input|output|inout)\s+(?:reg|wire|logic)?\s*(?:\[(\d+):(\d+)\])?([^;]+);",
                                           match.group(2)):
                direction, high, low, names = declaration.groups()
                for name in (part.strip() for part in names.split(",")):
                    if high is not None:
                        step = -1 if int(high) >= int(low) else 1
                        ranges[name] = list(range(int(high), int(low) + step, step))
                    if direction == "output":
                        outputs.add(name)
            pins[match.group(1)] = (outputs, ranges)
    if not pins:
        raise SystemExit("scan_chains: no cell model found")
    return pins


class Design:
    def __init__(self, modules, outputs):
        self.modules = modules
        self.outputs = outputs
        self.views = {}
        self.chain_cache = {}

    def view(self, name):
        """Drivers and pin maps of one module, with assigns resolved."""
        if name in self.views:
            return self.views[name]
        module = self.modules[name]

        def root(net):
            seen = 0
            while net in module.alias and seen < 64:
                net = module.alias[net]
                seen += 1
            return net

        drivers = {}
        cells = {}
        for master, instance, pins in module.instances:
            if master in self.modules:
                child = self.modules[master]

                def width_of(pin, child=child):
                    return child.ranges.get(pin)
                bits = {}
                for pin, nets in pins.items():
                    bits.update(expand(module, pin, nets, width_of))
                for bit, net in bits.items():
                    if net is not None and child.ports.get(bit) == "output":
                        drivers[root(net)] = ("block", master, instance, bit)
                cells[instance] = (master, {bit: root(net) for bit, net in bits.items() if net is not None})
                continue
            if master not in self.outputs:
                raise SystemExit(f"scan_chains: no model of cell {master}")
            outputs, ranges = self.outputs[master]
            bits = {}
            for pin, nets in pins.items():
                bits.update(expand(module, pin, nets, ranges.get))
            for bit, net in bits.items():
                if net is not None and bit.split("[")[0] in outputs:
                    drivers[root(net)] = ("cell", master, instance, bit)
            cells[instance] = (master, {pin: root(net) for pin, net in bits.items() if net is not None})
        view = (module, drivers, cells, root)
        self.views[name] = view
        return view

    def input_path(self, name, net, port, depth=16):
        """Whether a net reaches an input port through buffers and inverters."""
        module, drivers, cells, root = self.view(name)
        for _ in range(depth):
            if net == port:
                return True
            driver = drivers.get(net)
            if driver is None or driver[0] != "cell":
                return False
            master = driver[1]
            if not (BUFFERS.match(master) or INVERTERS.match(master)):
                return False
            net = cells[driver[2]][1].get("A")
        return False

    def block_source(self, name, net, depth=16):
        """The block output that drives a net through buffers, inverters
        and lockup latches, with the number of inversions on the way."""
        module, drivers, cells, root = self.view(name)
        inverted = 0
        for _ in range(depth):
            driver = drivers.get(net)
            if driver is None:
                return None
            if driver[0] == "block":
                return driver[2], driver[3], inverted % 2
            if LATCHES.match(driver[1]):
                net = cells[driver[2]][1].get("D")
                continue
            if not (BUFFERS.match(driver[1]) or INVERTERS.match(driver[1])):
                return None
            inverted += 1 if INVERTERS.match(driver[1]) else 0
            net = cells[driver[2]][1].get("A")
        return None

    def trace(self, name, output_port, expected_input, serial=False):
        """Flops, latches, inversions, the flops inside blocks and the
        block chains passed, of one chain, backwards."""
        key = (name, output_port, serial)
        if key in self.chain_cache:
            return self.chain_cache[key]
        module, drivers, cells, root = self.view(name)
        net = root(output_port)
        flops = latches = inversions = block_flops = 0
        blocks = []
        for _ in range(1_000_000):
            if net in module.ports and module.ports[net] == "input":
                if net != expected_input:
                    raise SystemExit(f"scan_chains: {name} {output_port} starts at {net}, {expected_input} expected")
                result = (flops, latches, inversions, block_flops, blocks)
                self.chain_cache[key] = result
                return result
            driver = drivers.get(net)
            if driver is None:
                raise SystemExit(f"scan_chains: {name} {output_port}: net {net} has no driver after {flops} flops")
            kind, master, instance, pin = driver
            pins = cells[instance][1]
            if kind == "block":
                index = re.fullmatch(r"scan_out\[(\d+)\]", pin)
                if not index:
                    raise SystemExit(f"scan_chains: {name} {output_port} reaches {instance}/{pin}")
                entry = f"scan_in[{index.group(1)}]"
                inner = self.trace(master, pin, entry)
                flops += inner[0]
                latches += inner[1]
                inversions += inner[2]
                block_flops += inner[0]
                blocks.append((instance, pin))
                net = pins.get(entry)
            elif SCAN_FLOPS.match(master):
                flops += 1
                inversions += 1
                net = pins.get("SI")
            elif LATCHES.match(master):
                latches += 1
                net = pins.get("D")
            elif BUFFERS.match(master):
                net = pins.get("A")
            elif INVERTERS.match(master):
                inversions += 1
                net = pins.get("A")
            elif INVERTING_GATES.match(master) or PLAIN_GATES.match(master):
                # A steering gate passes the input that leads back to this
                # chain's own scan input, with serial chaining off, and the
                # one that leads back to a block's scan output with it on.
                inputs = [pin for pin in pins if pin not in self.outputs[master][0]]
                if serial:
                    # Repair may feed one gate twice from the same block
                    # pin through different buffers.
                    sources = {pins[pin]: self.block_source(name, pins[pin]) for pin in inputs}
                    leading = {net for net, source in sources.items() if source}
                    if len({sources[net] for net in leading}) == 1:
                        leading = {min(leading)}
                else:
                    leading = {pins[pin] for pin in inputs if self.input_path(name, pins[pin], expected_input)}
                if len(leading) != 1:
                    source = "a block's scan output" if serial else expected_input
                    raise SystemExit(f"scan_chains: {name} {output_port} meets {instance} ({master}) "
                                     f"with {len(leading)} input nets from {source}")
                if INVERTING_GATES.match(master):
                    inversions += 1
                net = leading.pop()
            else:
                raise SystemExit(f"scan_chains: {name} {output_port} meets {instance} ({master})")
            if net is None:
                raise SystemExit(f"scan_chains: {name} {output_port}: {instance} ({master}) is unconnected")
        raise SystemExit(f"scan_chains: {name} {output_port} did not end")


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--models", required=True, nargs="+", help="cell and macro models, for their output pins")
    parser.add_argument("--out", required=True, help="chain table to write")
    parser.add_argument("--serial-out", help="table of the serial chain to write, each row from scan_in[0]")
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    design = Design(parse_netlists(arguments.netlists), cell_pins(arguments.models))
    if arguments.top not in design.modules:
        sys.exit(f"scan_chains: no module {arguments.top}")
    top = design.modules[arguments.top]
    ends = sorted((int(re.search(r"\[(\d+)\]", port).group(1)), port)
                  for port, direction in top.ports.items()
                  if direction == "output" and port.startswith("scan_out["))
    if not ends:
        sys.exit(f"scan_chains: {arguments.top} has no scan_out port")

    lines = ["# chain flops latches inversions block_flops"]
    chains = {}
    for index, port in ends:
        chains[index] = design.trace(arguments.top, port, f"scan_in[{index}]")
        flops, latches, inversions, block_flops, blocks = chains[index]
        lines.append(f"{index} {flops} {latches} {inversions} {block_flops}")
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    lengths = [int(line.split()[1]) for line in lines[1:]]
    print(f"scan_chains: {arguments.top} has {len(lengths)} chains of {min(lengths)} to {max(lengths)} flops")

    if arguments.serial_out:
        write_serial(design, arguments.top, ends, chains, arguments.serial_out)


def write_serial(design, top, ends, chains, out):
    """Each scan_out traced back to scan_in[0] with serial chaining on. It
    must pass through the block chains of its own chain and of every chain
    before it, last first, and hold their flops."""
    indices = [index for index, port in ends]
    if indices != list(range(len(indices))):
        raise SystemExit(f"scan_chains: {top} scan outputs are not numbered from 0 without gaps")
    lines = ["# serial chain from scan_in[0]: chain flops latches inversions block_flops"]
    for index, port in ends:
        flops, latches, inversions, block_flops, blocks = design.trace(top, port, "scan_in[0]", serial=True)
        expected = [block for chain in range(index, -1, -1) for block in chains[chain][4]]
        if blocks != expected:
            raise SystemExit(f"scan_chains: serial {port} passes {blocks[:3]}, {expected[:3]} expected")
        total = sum(chains[chain][0] for chain in range(index + 1))
        if flops != total:
            raise SystemExit(f"scan_chains: serial {port} has {flops} flops, {total} in chains 0 to {index}")
        lines.append(f"{index} {flops} {latches} {inversions} {block_flops}")
    Path(out).write_text("\n".join(lines) + "\n")
    print(f"scan_chains: {top} serial chain of {flops} flops and {latches} latches from scan_in[0] to {ends[-1][1]}")


if __name__ == "__main__":
    main()
