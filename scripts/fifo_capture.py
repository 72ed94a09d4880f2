#!/usr/bin/env python3
# ==========================================================================
# fifo_capture.py : FIFO latch array reach and capture patterns
# ==========================================================================

import argparse
import json
import re
import sys
from collections import deque
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_chains import (BUFFERS, INVERTERS, INVERTING_GATES, LATCHES, PLAIN_GATES, SCAN_FLOPS,  # noqa: E402
                         Design, cell_pins, parse_netlists)

TOP = "rimu_engine"
LANES = 32
WORD_BITS = 14
DEPTH = 20
WIDTH = LANES * WORD_BITS + 11

FIFO_LATCH = re.compile(r"^u_fifo\.storage\[(\d+)\]\[(\d+)\]\$")
CLOCK_GATES = re.compile(r"^ICG")
TIES = re.compile(r"^TIE")
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")


def fail(text):
    sys.exit(f"fifo_capture: {text}")


# --------------------------------------------------------------------------
#  Netlist
# --------------------------------------------------------------------------
class Netlist:
    def __init__(self, netlists, models):
        self.design = Design(parse_netlists(netlists), cell_pins(models))
        if TOP not in self.design.modules:
            fail(f"no module {TOP} in {' '.join(netlists)}")
        self.module, self.drivers, self.cells, self.root = self.design.view(TOP)
        self.loads = {}
        for instance, (master, pins) in self.cells.items():
            outputs = self.design.outputs.get(master, (set(), {}))[0]
            for pin, net in pins.items():
                if pin.split("[")[0] not in outputs:
                    self.loads.setdefault(net, []).append((instance, pin))
        self.registers = {}
        for instance, (master, _) in self.cells.items():
            if SCAN_FLOPS.match(master):
                self.registers[REGISTER_SUFFIX.sub("", instance)] = instance

    def master(self, instance):
        return self.cells[instance][0]

    def pin(self, instance, pin):
        return self.cells[instance][1].get(pin)

    def combinational(self, master):
        return not (SCAN_FLOPS.match(master) or LATCHES.match(master) or CLOCK_GATES.match(master)
                    or TIES.match(master) or master not in self.design.outputs
                    or not re.search(r"_ASAP7_75t_", master))

    def sources(self, net, limit=4096):
        """Sequential cells, ties and ports that a net depends on."""
        found = set()
        seen = set()
        queue = deque([net])
        while queue:
            net = queue.popleft()
            if net in seen or net is None:
                continue
            seen.add(net)
            if len(seen) > limit:
                fail(f"the cone of {net} passes {limit} nets")
            if self.module.ports.get(net) == "input":
                found.add(("port", net))
                continue
            driver = self.drivers.get(net)
            if driver is None:
                found.add(("undriven", net))
                continue
            _, master, instance, _ = driver
            if not self.combinational(master):
                found.add((master, instance))
                continue
            outputs = self.design.outputs[master][0]
            queue.extend(net for pin, net in self.cells[instance][1].items() if pin.split("[")[0] not in outputs)
        return found

    def sinks(self, net, limit=4096):
        """Sequential cell pins and ports that a net reaches."""
        found = set()
        seen = set()
        queue = deque([net])
        while queue:
            net = queue.popleft()
            if net in seen:
                continue
            seen.add(net)
            if len(seen) > limit:
                fail(f"the fan-out of {net} passes {limit} nets")
            if self.module.ports.get(net) == "output":
                found.add(("port", net, ""))
            for instance, pin in self.loads.get(net, []):
                master = self.master(instance)
                if not self.combinational(master):
                    found.add((master, instance, pin))
                    continue
                outputs = self.design.outputs[master][0]
                queue.extend(out for p, out in self.cells[instance][1].items() if p.split("[")[0] in outputs)
        return found

    def chains(self):
        """Flops of every chain from scan_in on, with the inversions from
        scan_in to each flop's SI and from its state to scan_out."""
        ends = sorted(int(re.search(r"\[(\d+)\]", port).group(1))
                      for port, direction in self.module.ports.items()
                      if direction == "output" and port.startswith("scan_out["))
        if not ends:
            fail(f"{TOP} has no scan_out port")
        result = []
        for index in ends:
            expected_input = f"scan_in[{index}]"
            net = self.root(f"scan_out[{index}]")
            inversions = 0
            backwards = []
            while not (self.module.ports.get(net) == "input"):
                driver = self.drivers.get(net)
                if driver is None:
                    fail(f"chain {index}: net {net} has no driver after {len(backwards)} flops")
                _, master, instance, _ = driver
                pins = self.cells[instance][1]
                if SCAN_FLOPS.match(master):
                    inversions += 1
                    backwards.append((instance, inversions))
                    net = pins.get("SI")
                elif LATCHES.match(master):
                    net = pins.get("D")
                elif BUFFERS.match(master):
                    net = pins.get("A")
                elif INVERTERS.match(master):
                    inversions += 1
                    net = pins.get("A")
                elif INVERTING_GATES.match(master) or PLAIN_GATES.match(master):
                    outputs = self.design.outputs[master][0]
                    leading = {n for p, n in pins.items() if p not in outputs
                               and self.design.input_path(TOP, n, expected_input)}
                    if len(leading) != 1:
                        fail(f"chain {index} meets {instance} ({master}) with {len(leading)} inputs from {expected_input}")
                    if INVERTING_GATES.match(master):
                        inversions += 1
                    net = leading.pop()
                else:
                    fail(f"chain {index} meets {instance} ({master})")
                if net is None:
                    fail(f"chain {index}: {instance} is unconnected")
            if net != expected_input:
                fail(f"chain {index} starts at {net}, {expected_input} expected")
            total = inversions
            flops = [(instance, (total - out) % 2, out % 2) for instance, out in reversed(backwards)]
            result.append(flops)
        return result


# --------------------------------------------------------------------------
#  Structural reach
# --------------------------------------------------------------------------
def reach(arguments):
    netlist = Netlist(arguments.netlist, arguments.models)
    latches = {}
    for instance, (master, _) in netlist.cells.items():
        match = FIFO_LATCH.match(instance)
        if match and LATCHES.match(master):
            latches[instance] = (int(match.group(1)), int(match.group(2)))
    if len(latches) != DEPTH * WIDTH:
        fail(f"{len(latches)} FIFO latches in the netlist, {DEPTH * WIDTH} expected")

    def scan_flop(item):
        return SCAN_FLOPS.match(item[0]) is not None

    def harmless(item):
        return item[0] == "port" and item[1] in ("scan_en", "test_mode") or TIES.match(item[0])

    gates = {}
    write_flops = set()
    enable_flops = set()
    select_flops = set()
    observers = set()
    faults = {"d_sources": [], "clock": [], "enable": [], "observe": [], "select": []}
    for instance, (slot, bit) in sorted(latches.items(), key=lambda item: item[1]):
        data_sources = netlist.sources(netlist.pin(instance, "D"))
        if not data_sources or not all(scan_flop(item) for item in data_sources):
            faults["d_sources"].append(instance)
        write_flops.update(item[1] for item in data_sources if scan_flop(item))

        # The clock pin must come from one clock gate through the tree
        clock_sources = netlist.sources(netlist.pin(instance, "CLK"))
        gate = [item[1] for item in clock_sources if CLOCK_GATES.match(item[0])]
        if len(gate) != 1 or len(clock_sources) != 1:
            faults["clock"].append(instance)
            continue
        gates.setdefault(gate[0], set()).add(slot)

        sinks = netlist.sinks(netlist.pin(instance, "Q"))
        flops = {item[1] for item in sinks if SCAN_FLOPS.match(item[0]) and item[2] == "D"}
        others = {item for item in sinks if not (SCAN_FLOPS.match(item[0]) and item[2] == "D")}
        if not flops or others:
            faults["observe"].append(instance)
        observers.update(flops)

    for gate, slots in gates.items():
        if len(slots) != 1:
            faults["clock"].append(gate)
        enable = netlist.sources(netlist.pin(gate, "ENA"))
        test = netlist.sources(netlist.pin(gate, "SE"))
        clock = netlist.sources(netlist.pin(gate, "CLK"))
        if not all(scan_flop(item) for item in enable) or test != {("port", "scan_en")} or clock != {("port", "clk")}:
            faults["enable"].append(gate)
        enable_flops.update(item[1] for item in enable if scan_flop(item))

    # Besides the latches, an observer's D may depend only on scan flops
    for observer in observers:
        for item in netlist.sources(netlist.pin(observer, "D")):
            if LATCHES.match(item[0]) and FIFO_LATCH.match(item[1]):
                continue
            if not scan_flop(item) and not harmless(item):
                faults["select"].append(f"{observer} <- {item[1]}")
            elif scan_flop(item):
                select_flops.add(item[1])

    def names(instances):
        stems = {}
        for instance in instances:
            stem = re.sub(r"\[\d+\]", "[]", REGISTER_SUFFIX.sub("", instance))
            stems[stem] = stems.get(stem, 0) + 1
        return ", ".join(f"{stem} ({count})" for stem, count in sorted(stems.items()))

    reachable = sum(1 for instance in latches
                    if instance not in faults["d_sources"] and instance not in faults["clock"]
                    and instance not in faults["observe"])
    clean_gates = len(set(gates) - set(faults["enable"]) - set(faults["clock"]))
    latch_faults = 6 * len(latches)
    gate_faults = 8 * len(gates)
    # A read mux side input off the chains leaves no fault counted as reached
    reached = 6 * reachable + 8 * clean_gates if not faults["select"] else 0

    report = [
        f"latches                {len(latches)}",
        f"clock gates            {len(gates)}",
        f"write flops            {len(write_flops)}: {names(write_flops)}",
        f"enable flops           {len(enable_flops)}: {names(enable_flops)}",
        f"observing flops        {len(observers)}: {names(observers)}",
        f"read mux side flops    {len(select_flops - observers)}: {names(select_flops - observers)}",
        f"latches reached        {reachable} of {len(latches)} (D from scan flops, one clock gate, Q into scan flop D pins only)",
        f"clock gates reached    {clean_gates} of {len(gates)} (ENA from scan flops, SE on scan_en, CLK from clk)",
        f"pin stuck-at faults    {reached} of {latch_faults + gate_faults} reachable "
        f"({latch_faults} latch D, CLK, Q; {gate_faults} gate ENA, SE, CLK, GCLK)",
    ]
    for kind, items in faults.items():
        for item in items[:5]:
            report.append(f"miss {kind}: {item}")
    Path(arguments.out).write_text("\n".join(report) + "\n")
    print("\n".join(report))
    misses = sum(len(items) for items in faults.values())
    verdict = "FAIL" if misses else "PASS"
    print(f"{verdict}  checks.fifo_capture.reach  {reachable} of {len(latches)} latches and {clean_gates} of "
          f"{len(gates)} clock gates written from scan flops and read into scan flops, "
          f"{reached} of {latch_faults + gate_faults} pin faults reachable")
    return 1 if misses else 0


# --------------------------------------------------------------------------
#  Capture pattern
# --------------------------------------------------------------------------
def signed_bits(value, width):
    return [(value >> bit) & 1 for bit in range(width)]


def lane_word(check, message):
    """The 14 FIFO bits of a lane, message bits first."""
    return signed_bits(message, 6) + signed_bits(check, 8)


def written_word(target_bit, written_value):
    """Check value c and old message m whose lane word has the given bit,
    with the posterior p = c + m that makes the lane write c (clamped
    P - R_old). -128 and -32 can't be written in function."""
    def distance(pair):
        return abs(pair[0] - 42) + abs(pair[1] - 21)

    pairs = sorted(((check, message) for check in range(-127, 128) for message in range(-31, 32)), key=distance)
    for check, message in pairs:
        if lane_word(check, message)[target_bit] == written_value and abs(check + message) <= 127:
            return check, message, check + message
    fail("no lane word found")


def pattern(arguments):
    slot, bit, stuck = arguments.slot, arguments.bit, arguments.stuck
    if not (0 <= slot < DEPTH and 0 <= bit < WIDTH and stuck in (0, 1)):
        fail(f"slot {slot}, bit {bit} or value {stuck} out of range")
    netlist = Netlist(arguments.netlist, arguments.models)
    values = {}

    def put(register, value):
        if register not in netlist.registers:
            fail(f"no scan flop holds {register}")
        values[register] = value

    def put_bus(stem, bits):
        for index, value in enumerate(bits):
            put(f"{stem}[{index}]", value)

    # The latch is written with the opposite of its stuck value in the
    # first capture cycle, after the shift left it at the stuck value.
    written = 1 - stuck
    lane = bit // WORD_BITS if bit < LANES * WORD_BITS else None
    control_written = [(0b10110100101 >> index) & 1 for index in range(11)]
    if lane is None:
        control_written[bit - LANES * WORD_BITS] = written
        lane = 0
        check, message, posterior = written_word(0, 1)
    else:
        check, message, posterior = written_word(bit % WORD_BITS, written)
    word_written = lane_word(check, message)
    word_loaded = [1 - value for value in word_written]
    control_loaded = [1 - value for value in control_written]

    # Core reset off, slot_start low
    put("engine_rst_n", 1)

    # Lane: loaded word, and the posterior and old message of the next one
    put_bus(f"g_lane[{lane}].u_lane.check_message", word_loaded[:6])
    put_bus(f"g_lane[{lane}].u_lane.check_value", word_loaded[6:])
    for index, value in enumerate(signed_bits(posterior, 8)):
        put(f"u_forward.data_out[{8 * lane + index}]", value)
    old_message = (0b100000 | -message) if message < 0 else message
    for index, value in enumerate(signed_bits(old_message, 6)):
        flat = 6 * lane + index
        put(f"u_msg_{flat // 64}.read_data[{flat % 64}]", value)

    # Sequencer: an entry in the check stage writes the slot
    stage = {23: 1, 22: 0}
    for index in range(5):
        stage[17 + index] = control_written[index]
        stage[12 + index] = control_written[5 + index]
    stage[5] = control_written[10]
    for index, value in stage.items():
        put(f"u_sequencer.stage_check[{index}]", value)
    put_bus("u_sequencer.fifo_slot", signed_bits(slot, 5))
    put_bus("u_sequencer.node_column", control_loaded[0:5])
    put_bus("u_sequencer.node_shift", control_loaded[5:10])
    put("u_sequencer.node_partner", control_loaded[10])

    # Write-back: a layer waits, so the read of the slot starts one cycle on
    put("u_writeback.waiting", 1)
    put("u_writeback.active", 0)
    put_bus("u_writeback.read_select", [int(index == slot) for index in range(DEPTH)])

    # Observers at the second capture edge
    expected = {}
    for index in range(6):
        expected[f"g_lane[{lane}].u_lane.old_value_q[{index}]"] = word_written[index]
    for index in range(8):
        expected[f"g_lane[{lane}].u_lane.stored_value_q[{index}]"] = word_written[6 + index]
    expected[f"g_lane[{lane}].u_lane.negative_q"] = word_written[13]
    for index in range(5):
        expected[f"u_writeback.damp_column[{index}]"] = control_written[index]
        expected[f"u_writeback.damp_shift[{index}]"] = control_written[5 + index]
    expected["u_writeback.damp_pair"] = control_written[10]
    if bit < LANES * WORD_BITS:
        target = (f"g_lane[{lane}].u_lane.old_value_q[{bit % WORD_BITS}]" if bit % WORD_BITS < 6
                  else f"g_lane[{lane}].u_lane.stored_value_q[{bit % WORD_BITS - 6}]")
    else:
        index = bit - LANES * WORD_BITS
        target = (f"u_writeback.damp_column[{index}]" if index < 5 else
                  f"u_writeback.damp_shift[{index - 5}]" if index < 10 else "u_writeback.damp_pair")
    for register in expected:
        if register not in netlist.registers:
            fail(f"no scan flop holds {register}")

    # Shift-in bits: flop j of a chain of L takes the bit of cycle N - j + 1
    chains = netlist.chains()
    cycles = max(len(flops) for flops in chains)
    bits = [[0] * len(chains) for _ in range(cycles)]
    order = []
    instance_values = {netlist.registers[name]: value for name, value in values.items()}
    for chain, flops in enumerate(chains):
        for position, (instance, in_parity, out_parity) in enumerate(flops, start=1):
            value = instance_values.get(instance, 0)
            bits[cycles - position][chain] = value ^ in_parity
            order.append((chain, len(flops) - position, instance, out_parity))
    unknown = set(instance_values) - {item[2] for item in order}
    if unknown:
        fail(f"{len(unknown)} flops of the pattern are on no chain, such as {sorted(unknown)[0]}")

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    with open(out / "load.memb", "w") as file:
        file.write(f"// written by scripts/fifo_capture.py: slot {slot}, bit {bit}, stuck at {stuck}\n")
        for row in bits:
            file.write("".join(str(value) for value in reversed(row)) + "\n")
    with open(out / "chain_order.txt", "w") as file:
        file.write("# chain unload_step out_parity flop\n")
        for chain, step, instance, out_parity in sorted(order):
            file.write(f"{chain} {step} {out_parity} {instance}\n")
    (out / "expect.json").write_text(json.dumps({
        "slot": slot, "bit": bit, "stuck": stuck, "lane": lane, "target": target,
        "cycles": cycles, "chains": len(chains),
        "word_loaded": word_loaded, "word_written": word_written,
        "check": check, "message": message, "posterior": posterior,
        "control_loaded": control_loaded, "control_written": control_written,
        "expected": expected,
        "observers": {name: netlist.registers[name] for name in expected},
    }, indent=1) + "\n")
    print(f"fifo_capture: slot {slot} bit {bit} (lane {lane}) stuck at {stuck}: shift leaves {stuck}, "
          f"capture writes {written} (check {check}, message {message} from posterior {posterior}), "
          f"read into {target}; {len(chains)} chains, {cycles} shift cycles, {len(values)} flops set")
    return 0


# --------------------------------------------------------------------------
#  Stuck latch in a copy of the netlist
# --------------------------------------------------------------------------
def stuck(arguments):
    text = Path(arguments.netlist).read_text()
    name = f"u_fifo.storage[{arguments.slot}][{arguments.bit}]"
    cell = re.compile(r"(DHLx\d_ASAP7_75t_\w+\s+\\" + re.escape(name) + r"\$_DLATCH_P_\s*\(.*?)\.Q\(\s*([^()]*?)\s*\)(\s*\)\s*;)",
                      re.S)
    matches = list(cell.finditer(text))
    if len(matches) != 1:
        fail(f"{len(matches)} latches named {name} in {arguments.netlist}")
    match = matches[0]
    net = match.group(2)
    text = text[:match.start()] + match.group(1) + ".Q(fifo_stuck_open)" + match.group(3) + text[match.end():]
    header = re.search(r"\bmodule\s+" + TOP + r"\s*\(.*?\);\n", text, re.S)
    if header is None:
        fail(f"no module {TOP} in {arguments.netlist}")
    text = text[:header.end()] + " wire fifo_stuck_open;\n" + text[header.end():]
    end = text.rfind("endmodule")
    text = text[:end] + f" assign {net} = 1'b{arguments.value};\n" + text[end:]
    Path(arguments.output).write_text(text)
    print(f"fifo_capture: {name} cut from its net {net.strip()}, which is tied to {arguments.value}")
    return 0


# --------------------------------------------------------------------------
#  Verdicts on the unloaded chains
# --------------------------------------------------------------------------
def read_image(path, chains, cycles):
    if not Path(path).is_file():
        fail(f"no unload image {path}")
    rows = [line.strip() for line in Path(path).read_text().splitlines()
            if line.strip() and not line.startswith("//")]
    if len(rows) != cycles or any(len(row) != chains or set(row) - set("01xz") for row in rows):
        fail(f"{path} has {len(rows)} rows, {cycles} rows of {chains} of 0, 1, x or z expected")
    return rows


def read_order(path):
    order = {}
    for line in Path(path).read_text().splitlines():
        if line.startswith("#"):
            continue
        chain, step, parity, instance = line.split()
        order[(int(chain), int(step))] = (instance, int(parity))
    return order


def judge(arguments):
    expect = json.loads(Path(arguments.expect).read_text())
    order = read_order(arguments.order)
    place = {instance: (chain, step, parity) for (chain, step), (instance, parity) in order.items()}
    chains, cycles = expect["chains"], expect["cycles"]
    good = read_image(arguments.good, chains, cycles)
    status = 0

    def value_of(rows, instance):
        chain, step, parity = place[instance]
        seen = rows[step][chain]
        return seen if seen not in "01" else str(int(seen) ^ parity), chain, step

    # Fault-free run: every observer holds the written word
    misses = []
    for register, value in expect["expected"].items():
        seen, chain, step = value_of(good, expect["observers"][register])
        if seen != str(value):
            misses.append(f"{register} {seen}, {value} expected (scan_out[{chain}] step {step})")
    unknown = sum(row.count("x") + row.count("z") for row in good)
    for miss in misses[:8]:
        print(f"miss: {miss}")
    target = expect["target"]
    print(f"{'FAIL' if misses else 'PASS'}  checks.fifo_capture.fault_free  slot {expect['slot']} bit {expect['bit']}: "
          f"{len(expect['expected']) - len(misses)} of {len(expect['expected'])} observers hold the word written "
          f"in capture, {unknown} unknown bits in the unload")
    if misses:
        status = 1

    if arguments.stuck_image:
        stuck_rows = read_image(arguments.stuck_image, chains, cycles)
        differences = []
        for step in range(cycles):
            for chain in range(chains):
                if good[step][chain] != stuck_rows[step][chain]:
                    instance, parity = order.get((chain, step), ("(no flop)", 0))
                    differences.append((chain, step, instance, parity, good[step][chain], stuck_rows[step][chain]))
        for chain, step, instance, parity, before, after in differences[:8]:
            flop = [value if value not in "01" else str(int(value) ^ parity) for value in (before, after)]
            print(f"difference: scan_out[{chain}] step {step} reads {before} fault-free and {after} stuck, "
                  f"so {REGISTER_SUFFIX.sub('', instance)} held {flop[0]} and {flop[1]}")
        target_instance = expect["observers"][target]
        seen, chain, step = value_of(stuck_rows, target_instance)
        shown = any(item[2] == target_instance for item in differences) and seen == str(expect["stuck"])
        detail = (f"{len(differences)} unload bits differ; {target} reads {seen} at scan_out[{chain}] "
                  f"after {step} unload shifts")
        if shown:
            print(f"PASS  checks.fifo_capture.stuck_bit  u_fifo.storage[{expect['slot']}][{expect['bit']}] "
                  f"stuck at {expect['stuck']} is seen: {detail}")
        else:
            print(f"FAIL  checks.fifo_capture.stuck_bit  u_fifo.storage[{expect['slot']}][{expect['bit']}] "
                  f"stuck at {expect['stuck'] if arguments.stuck_value is None else arguments.stuck_value} is not seen: {detail}")
            status = 1
    return status


def main():
    parser = argparse.ArgumentParser(description="FIFO latch array reach and capture patterns.")
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("reach")
    command.add_argument("--models", required=True, nargs="+")
    command.add_argument("--out", required=True)
    command.add_argument("netlist", nargs="+")

    command = commands.add_parser("pattern")
    command.add_argument("--models", required=True, nargs="+")
    command.add_argument("--slot", type=int, required=True)
    command.add_argument("--bit", type=int, required=True)
    command.add_argument("--stuck", type=int, required=True)
    command.add_argument("--out", required=True)
    command.add_argument("netlist", nargs="+")

    command = commands.add_parser("stuck")
    command.add_argument("--slot", type=int, required=True)
    command.add_argument("--bit", type=int, required=True)
    command.add_argument("--value", type=int, choices=(0, 1), required=True)
    command.add_argument("netlist")
    command.add_argument("output")

    command = commands.add_parser("judge")
    command.add_argument("--expect", required=True)
    command.add_argument("--order", required=True)
    command.add_argument("--good", required=True)
    command.add_argument("--stuck-image")
    command.add_argument("--stuck-value", type=int)

    arguments = parser.parse_args()
    return {"reach": reach, "pattern": pattern, "stuck": stuck, "judge": judge}[arguments.command](arguments)


if __name__ == "__main__":
    sys.exit(main())
