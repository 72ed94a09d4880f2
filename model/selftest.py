#!/usr/bin/env python3
# ============================================================================
# selftest.py : checks of the reference model and the cases
# ============================================================================

import copy
import random
import sys
import time
from pathlib import Path

import numpy as np

import codes
import decoder
import schedule
from schedule import Entry, ScheduleError

ROOT = Path(__file__).resolve().parent.parent
CASES_DIR = ROOT / "tests" / "cases"
CASE_NAMES = ["surface", "hgp", "cols13", "rowsum", "stall"]
WINDOW_SECONDS = 2.0


# ----------------------------------------------------------------------------
# Plain timed reference decoder
# ----------------------------------------------------------------------------

def clamp(value, limit=127):
    return max(-limit, min(limit, value))


def plain_decode(config, window, length, seed, ignore_stalls=False):
    # Lane by lane, with the posterior macro kept as a log of timed writes.
    # A read in cycle t returns the last write of a cycle before t, and an
    # unwritten column returns random data, so a read that the timing rule
    # lets through too early shows up as a mismatch. ignore_stalls issues one
    # entry a cycle, to show that the comparison sees such reads.
    entries = [schedule.unpack_entry(word) for word in config.words[:config.nentries]]
    issue = schedule.sequencer_timing(entries).issue
    if ignore_stalls:
        issue = [schedule.FIRST_ISSUE + n for n in range(len(issue))]
    rng = random.Random(seed)

    measured = [0] * 1024
    for k in range(length):
        for b in range(64):
            measured[64 * k + b] = int(window[k]) >> b & 1
    syndrome = [[0] * 32 for _ in range(32)]
    for m in range(32):
        for j in range(4):
            item = schedule.unpack_transform(config.words[128 + 4 * m + j])
            if item is not None:
                row, rotation = item
                for i in range(32):
                    syndrome[row][i] ^= measured[32 * m + (i + rotation) % 32]

    log = {c: [(-1, [rng.randint(-127, 127) for _ in range(32)])] for c in range(32)}

    def read(column, cycle):
        for write_cycle, word in reversed(log[column]):
            if write_cycle < cycle:
                return word
        raise AssertionError("log has no initial word")

    layers = []
    start = 0
    for index, entry in enumerate(entries):
        if entry.layer_end:
            layers.append(list(range(start, index + 1)))
            start = index + 1

    messages = [[0] * 32 for _ in entries]
    previous_b = None
    previous_size = 0
    n = 0
    for iteration in range(12):
        for layer in layers:
            size = len(layer)
            q = []
            r_old = []
            for k, e in enumerate(layer):
                entry = entries[e]
                partner = entry.repeat
                reader = layer[k - 1] if partner else e
                reader_entry = entries[reader]
                t = issue[n + (k - 1 if partner else k)]
                if iteration == 0 and reader_entry.first:
                    word = [reader_entry.prior] * 32
                else:
                    word = read(entry.col, t)
                old = messages[e] if iteration else [0] * 32
                q.append([clamp(word[(i + entry.shift) % 32] - old[i]) for i in range(32)])
                r_old.append(list(old))

            r_d = [[0] * 32 for _ in layer]
            p_n = [[0] * 32 for _ in layer]
            for i in range(32):
                magnitudes = [abs(q[k][i]) for k in range(size)]
                signs = [int(q[k][i] < 0) for k in range(size)]
                min1 = min(magnitudes)
                position = magnitudes.index(min1)
                others = [magnitudes[k] for k in range(size) if k != position]
                min2 = min(others) if others else 127
                parity = syndrome[entries[layer[0]].row][i]
                for sign in signs:
                    parity ^= sign
                for k in range(size):
                    chosen = min2 if k == position else min1
                    magnitude = min(chosen * config.alpha // 16, 31)
                    new = -magnitude if parity ^ signs[k] else magnitude
                    damped = new + (r_old[k][i] - new) * config.beta // 16
                    r_d[k][i] = damped
                    p_n[k][i] = clamp(q[k][i] + damped)
            for k, e in enumerate(layer):
                messages[e] = r_d[k]

            t_last = issue[n + size - 1]
            b = t_last + 6 if previous_b is None else max(t_last + 6, previous_b + previous_size)
            for k, e in enumerate(layer):
                entry = entries[e]
                if k + 1 < size and entries[layer[k + 1]].repeat:
                    continue
                if entry.repeat:
                    first = entries[layer[k - 1]]
                    word = [clamp(p_n[k - 1][(v - first.shift) % 32]
                                  + r_d[k][(v - entry.shift) % 32]
                                  - r_old[k][(v - entry.shift) % 32])
                            for v in range(32)]
                else:
                    word = [p_n[k][(v - entry.shift) % 32] for v in range(32)]
                log[entry.col].append((b + k + 6, word))
            previous_b = b
            previous_size = size
            n += size

    final = {c: log[c][-1][1] for c in range(32)}
    unsat = 0
    for layer in layers:
        row = entries[layer[0]].row
        for i in range(32):
            bit = syndrome[row][i]
            for e in layer:
                bit ^= int(final[entries[e].col][(i + entries[e].shift) % 32] < 0)
            unsat += bit
    visited = {entry.col for entry in entries if entry.first}
    weight = sum(int(final[c][v] < 0) for c in visited if c < config.ncols for v in range(32))
    corrections = [sum(int(final[c][v] < 0) << v for v in range(32)) if c < config.ncols else 0
                   for c in range(32)]
    return {"unsat": unsat, "weight": weight, "corrections": corrections,
            "posteriors": {c: final[c] for c in visited}, "messages": messages}


# ----------------------------------------------------------------------------
# Checks: each returns a list of problems, empty when it passes
# ----------------------------------------------------------------------------

def check_css(code):
    checks = codes.expand(code.checks, code.ncols).astype(np.int64)
    dual = codes.expand(code.checks_dual, code.ncols).astype(np.int64)
    product = (checks @ dual.T) % 2
    return [] if not product.any() else [f"{code.name}: H_X H_Z^T has {product.sum()} ones"]


def check_row_space(code):
    problems = []
    measured = codes.expand(code.checks, code.ncols)
    rank = codes.gf2_rank(measured)
    for k, generator_set in enumerate(code.sets):
        rows = codes.expand(generator_set.rows, code.ncols)
        joint = codes.gf2_rank(np.vstack([measured, rows]))
        if codes.gf2_rank(rows) != rank or joint != rank:
            problems.append(f"{code.name} set {k} spans another row space")
    return problems


def check_transform(code, words_of_set, rng):
    # Set syndrome from the transform words against the set rows times e.
    problems = []
    measured_checks = codes.expand(code.checks, code.ncols).astype(np.int64)
    errors = (rng.random((4, code.ncols * 32)) < 0.1).astype(np.int64)
    syndrome = (errors @ measured_checks.T) % 2
    bits = np.zeros((4, 1024), dtype=np.uint8)
    bits[:, :syndrome.shape[1]] = syndrome
    for k, (generator_set, words) in enumerate(zip(code.sets, words_of_set)):
        rows = codes.expand(generator_set.rows, code.ncols).astype(np.int64)
        expected = (errors @ rows.T) % 2
        produced = decoder.set_syndrome(words, bits)[:, :len(generator_set.rows), :]
        if not np.array_equal(produced.reshape(4, -1), expected):
            problems.append(f"{code.name} set {k}: transform syndrome differs")
    return problems


def check_word_fields(entries, words):
    problems = []
    for index, (entry, word) in enumerate(zip(entries, words)):
        if schedule.unpack_entry(word) != entry:
            problems.append(f"entry {index} does not survive its word")
        if word >> 25:
            problems.append(f"entry {index} sets bits 31:25")
    return problems


def check_timing(entries, iterations, expected):
    timing = schedule.sequencer_timing(entries, iterations)
    found = {"issue": timing.issue[:len(expected["issue"])],
             "w_last": timing.w_last}
    if "starts" in expected:
        found["starts"] = timing.iteration_starts
    if "longest" in expected:
        found["longest"] = timing.longest_iteration
        found["decode"] = timing.decode_cycles
    return [f"{key}: got {found[key]}, hand-worked {value}"
            for key, value in expected.items() if found[key] != value]


def check_refused(compiled, reason, allow_overrun=False):
    try:
        compiled.check(allow_overrun=allow_overrun)
    except ScheduleError as error:
        return [] if reason in str(error) else [f"refused for another reason: {error}"]
    return ["schedule accepted"]


def check_decoders(configs, windows, length, seed, plain_configs=None, ignore_stalls=False):
    # Vectorized decoder against the plain timed one, engine by engine.
    plain_configs = plain_configs or configs
    problems = []
    results = [decoder.run_engine(config, windows, length) for config in configs]
    for e, (config, result) in enumerate(zip(configs, results)):
        if result.overrun:
            if result.ok.any():
                problems.append(f"engine {e}: overrun but ok")
            continue
        for w, window in enumerate(windows):
            plain = plain_decode(plain_configs[e], window, length, seed + e, ignore_stalls)
            if plain["unsat"] != result.unsat[w] or plain["weight"] != result.weight[w]:
                problems.append(f"engine {e} window {w}: unsat or weight differs")
            if plain["corrections"] != [int(v) for v in result.corrections[w]]:
                problems.append(f"engine {e} window {w}: corrections differ")
            for c, word in plain["posteriors"].items():
                if word != [int(v) for v in result.posteriors[w, c]]:
                    problems.append(f"engine {e} window {w}: posterior of column {c} differs")
                    break
            if plain["messages"] != result.messages[w].tolist():
                problems.append(f"engine {e} window {w}: messages differ")
    return problems


class _Result:
    def __init__(self, ok, weight, unsat):
        self.ok = np.array([ok])
        self.weight = np.array([weight])
        self.unsat = np.array([unsat])


def check_selection(table, winner, corr_ok):
    results = [_Result(*row) for row in table]
    winners, flags = decoder.select(results)
    if winners[0] != winner or bool(flags[0]) != corr_ok:
        return [f"selected {winners[0]} ({bool(flags[0])}), expected {winner} ({corr_ok})"]
    return []


def check_speed(configs, windows, length, limit):
    start = time.perf_counter()
    decoder.decode_block(configs, windows[:1], length)
    seconds = time.perf_counter() - start
    return [] if seconds < limit else [f"one window took {seconds:.2f} s"]


def check_shapes(built):
    # The properties that each case exists to exercise.
    problems = []
    surface, hgp, cols13, rowsum, stall = (built[name] for name in CASE_NAMES)
    if not any(len(p) == 2 for row in surface.checks for p in row.values()):
        problems.append("surface has no weight-2 circulant")
    if (hgp.ncols, hgp.nrows) != (32, 32) or max(s.entries() for s in hgp.sets) != 128:
        problems.append("hgp is not at 32 x 32 blocks with a largest set of 128 entries")
    if cols13.ncols != 13:
        problems.append("cols13 has not 13 block columns")
    if ((rowsum.ncols, rowsum.nrows, rowsum.circulants()) != (25, 12, 84)
            or any(len(row) != 7 for row in rowsum.checks)
            or (rowsum.sets[1].entries(), max(rowsum.sets[1].layer_sizes())) != (91, 14)):
        problems.append("rowsum is not 25 x 12 of weight 7 with a 91-entry set 1 of a 14-entry layer")
    if any(s.entries() != 128 for s in stall.sets[1:]):
        problems.append("stall sets 1 to 7 do not hold 128 entries")
    return problems


def read_memh(path, digits):
    values = []
    for line in path.read_text().splitlines():
        if line.startswith("//"):
            continue
        if len(line) != digits:
            raise ValueError(f"{path.name}: line '{line}' is not {digits} digits")
        values.append(int(line, 16))
    return values


def load_case(folder):
    return {
        "meta": read_memh(folder / "meta.memh", 8),
        "config": read_memh(folder / "config.memh", 12),
        "windows": read_memh(folder / "windows.memh", 16),
        "expect": read_memh(folder / "expect.memh", 8),
        "timing": read_memh(folder / "timing.memh", 8),
    }


def check_case_files(files):
    # The committed files against a decode of their own configuration and
    # windows.
    problems = []
    meta = files["meta"]
    windows_count, length, writes_count = meta[0], meta[1], meta[2]
    if len(meta) != 7 or not 1 <= windows_count <= 8:
        return ["meta.memh malformed"]
    if len(files["config"]) != writes_count:
        problems.append("config.memh length differs from CONFIG_WRITES")
    if len(files["windows"]) != 16 * windows_count or len(files["expect"]) != 41 * windows_count:
        problems.append("windows.memh or expect.memh length differs from WINDOWS")
    if len(files["timing"]) != 8:
        problems.append("timing.memh has not 8 lines")
    if problems:
        return problems

    writes = [(value >> 32, value & 0xFFFFFFFF) for value in files["config"]]
    applied_length, configs = decoder.configs_from_writes(writes)
    if applied_length != length:
        problems.append("LENGTH in meta differs from the WINDOW write")
    windows = np.array(files["windows"], dtype=np.uint64).reshape(windows_count, 16)
    if windows[:, length:].any():
        problems.append("window words beyond LENGTH are not zero")
    results, winners, corr_ok, corrections = decoder.decode_block(configs, windows, length)

    for w in range(windows_count):
        record = files["expect"][41 * w:41 * w + 41]
        if record[:32] != [int(v) for v in corrections[w]]:
            problems.append(f"window {w}: corrections differ")
        if record[32] != (int(corr_ok[w]) | int(winners[w]) << 4):
            problems.append(f"window {w}: winner or corr_ok differs")
        for e, result in enumerate(results):
            if result.overrun:
                expected = 1 << 30
            else:
                expected = (int(result.unsat[w]) | int(result.weight[w]) << 16
                            | int(result.ok[w]) << 31)
            if record[33 + e] != expected:
                problems.append(f"window {w} engine {e}: result differs")
        if meta[6] and not any(result.ok[w] for result in results if not result.overrun):
            problems.append(f"window {w}: no consistent engine without overrun")

    overrun_mask = 0
    for e, result in enumerate(results):
        timing = result.timing
        if files["timing"][e] != (timing.itime() | int(timing.overrun) << 31):
            problems.append(f"engine {e}: ITIME differs")
        if timing.overrun:
            overrun_mask |= 1 << e
        elif (timing.longest_iteration > schedule.MAX_ITERATION_CYCLES
              or timing.decode_cycles > schedule.MAX_DECODE_CYCLES):
            problems.append(f"engine {e}: over the cycle budget without overrun")
    if overrun_mask != meta[6]:
        problems.append("OVERRUN_MASK differs")
    return problems


# ----------------------------------------------------------------------------
# Hand-worked schedules
# ----------------------------------------------------------------------------

def shared_column_schedule():
    # Layer 0 holds columns 0 and 1, layer 1 columns 1 and 2.
    return [Entry(col=0, shift=0, first=True, prior=10, row=0),
            Entry(col=1, shift=3, first=True, prior=10, row=0, layer_end=True),
            Entry(col=1, shift=7, row=1),
            Entry(col=2, shift=0, first=True, prior=10, row=1, layer_end=True)]


# Iteration 0: entries at 132 and 133, B0 = 139, writes of columns 0 and 1
# at 145 and 146. Column 1 is read again at 147 (13 stall cycles), column 2
# at 148, B1 = 154, writes at 160 and 161. Iteration 1 starts at
# max(149, 146, B1 - 5) = 149; column 1 waits for 160, so 161, B2 = 167,
# writes at 173 and 174; then 175 and 176, B3 = 182. Iteration 2 starts at
# 177, and every later iteration takes 28 cycles. Iteration 11 starts at
# 429, its last layer has B = 462, so w_last = 462 + 1 + 6 = 469, and it
# lasts 470 - 429 = 41 cycles. Decode cycles 469 + 1 - 128 = 342.
SHARED_COLUMN_EXPECTED = {
    "issue": [132, 133, 147, 148, 149, 161, 175, 176, 177],
    "starts": [132, 149] + [177 + 28 * i for i in range(10)],
    "w_last": 469,
    "longest": 41,
    "decode": 342,
}


def short_layer_schedule():
    # Four entries, two single-entry layers, a REPEAT pair, then its column.
    entries = [Entry(col=c, shift=c, first=True, prior=9, row=0) for c in range(4)]
    entries[-1].layer_end = True
    entries.append(Entry(col=4, shift=0, first=True, prior=9, row=1, layer_end=True))
    entries.append(Entry(col=5, shift=0, first=True, prior=9, row=2, layer_end=True))
    entries.append(Entry(col=6, shift=0, first=True, prior=9, row=3))
    entries.append(Entry(col=6, shift=5, repeat=True, row=3, layer_end=True))
    entries.append(Entry(col=6, shift=2, row=4, layer_end=True))
    return entries


# Iteration 0 only. Entries 0 to 3 at 132 to 135, B0 = 141. Entry 4 at 136,
# B1 = max(142, 141 + 4) = 145. Entry 5 waits for B1 - 5 = 140, B2 =
# max(146, 145 + 1) = 146. Entry 6 waits for B2 - 5 = 141, its partner at
# 142, B3 = max(148, 147) = 148, and the pair writes column 6 once, at
# 148 + 1 + 6 = 155. Entry 8 reads column 6 at 156, B4 = 162, w_last = 168.
SHORT_LAYER_EXPECTED = {
    "issue": [132, 133, 134, 135, 136, 140, 141, 142, 156],
    "w_last": 168,
}


# ----------------------------------------------------------------------------
# Runner
# ----------------------------------------------------------------------------

class Runner:
    def __init__(self):
        self.passed = 0
        self.failed = []

    def expect_pass(self, name, problems):
        if problems:
            self.failed.append(f"{name}: {problems[:3]}")
            print(f"FAIL {name}: {problems[:3]}")
        else:
            self.passed += 1
            print(f"pass {name}")

    def expect_fail(self, name, problems):
        # The same check on a bad input must report a problem.
        if problems:
            self.passed += 1
            print(f"pass {name} (bad input caught: {problems[0]})")
        else:
            self.failed.append(f"{name}: bad input not caught")
            print(f"FAIL {name}: bad input not caught")


def configs_of_case(folder):
    files = load_case(folder)
    writes = [(value >> 32, value & 0xFFFFFFFF) for value in files["config"]]
    length, configs = decoder.configs_from_writes(writes)
    windows = np.array(files["windows"], dtype=np.uint64).reshape(files["meta"][0], 16)
    return files, length, configs, windows


def main():
    runner = Runner()
    rng = np.random.default_rng(7)

    # Codes and generator sets
    built = {name: codes.CODES[name]() for name in CASE_NAMES}
    for name, code in built.items():
        runner.expect_pass(f"css {name}", check_css(code))
        runner.expect_pass(f"row space {name}", check_row_space(code))
    runner.expect_pass("case shapes", check_shapes(built))
    runner.expect_fail("case shapes, cols13 and rowsum swapped",
                       check_shapes({**built, "cols13": built["rowsum"], "rowsum": built["cols13"]}))
    broken = copy.copy(built["cols13"])
    broken.checks_dual = [dict(row) for row in broken.checks_dual]
    column = next(iter(broken.checks_dual[0]))
    broken.checks_dual[0][column] = codes.times_monomial(broken.checks_dual[0][column], 1)
    runner.expect_fail("css, dual row rotated", check_css(broken))
    broken = copy.copy(built["cols13"])
    broken.sets = [codes.GeneratorSet(broken, [{(0, 0)}] + [{(m, 0)} for m in range(broken.nrows)][:-1])]
    runner.expect_fail("row space, a row dropped", check_row_space(broken))

    # Transform and word fields
    code = built["rowsum"]
    priors = [20] * code.ncols
    compiled = [schedule.optimize(s, priors, seed=k, steps=50) for k, s in enumerate(code.sets)]
    words = [c.words() for c in compiled]
    runner.expect_pass("transform rowsum", check_transform(code, words, rng))
    bad_words = [list(w) for w in words]
    bad_words[1][128] ^= 1 << 5
    runner.expect_fail("transform, a rotation changed", check_transform(code, bad_words, rng))
    runner.expect_pass("word fields", check_word_fields(compiled[1].entries, words[1]))
    bad = list(words[1])
    bad[3] ^= 1 << 26
    runner.expect_fail("word fields, bit 26 set", check_word_fields(compiled[1].entries, bad))

    # Hand-worked timing
    runner.expect_pass("timing, shared column",
                       check_timing(shared_column_schedule(), 12, SHARED_COLUMN_EXPECTED))
    moved = shared_column_schedule()
    moved[2].col = 3
    moved[2].first = True
    runner.expect_fail("timing, shared column removed", check_timing(moved, 12, SHARED_COLUMN_EXPECTED))
    runner.expect_pass("timing, short layers and pair",
                       check_timing(short_layer_schedule(), 1, SHORT_LAYER_EXPECTED))
    merged = short_layer_schedule()
    merged[4].layer_end = False
    merged[4].row = 2
    runner.expect_fail("timing, layers merged", check_timing(merged, 1, SHORT_LAYER_EXPECTED))

    # Compiler refusals
    def in_order(generator_set, priors):
        rows = range(len(generator_set.rows))
        return schedule.Schedule(generator_set, priors, rows,
                                 {r: sorted(generator_set.rows[r]) for r in rows})

    good = compiled[0]
    runner.expect_fail("refusal, a good schedule", check_refused(good, ""))
    partial = copy.deepcopy(good)
    partial.layer_order = partial.layer_order[:2]
    runner.expect_pass("refusal, layer order incomplete",
                       check_refused(partial, "not a permutation"))
    stall = built["stall"]
    terms = [set(t) for t in stall.sets[1].terms]
    target, source = next((r, t) for r in range(stall.nrows) for t in range(stall.nrows)
                          if r != t and not set(stall.sets[1].rows[r]) & set(stall.sets[1].rows[t]))
    terms[target] |= {(m, (q + 1) % 32) for m, q in terms[source]}
    over = codes.GeneratorSet(stall, terms)
    runner.expect_pass(f"refusal, {over.entries()} entries",
                       check_refused(in_order(over, [20] * 32), f"{over.entries()} entries"))
    long_layer = codes.GeneratorSet(code, [{(0, 0), (5, 9), (10, 3)}]
                                    + [{(m, 0)} for m in range(1, code.nrows)])
    runner.expect_pass(f"refusal, layer of {max(long_layer.layer_sizes())}",
                       check_refused(in_order(long_layer, priors), "a layer of"))
    crowded = codes.GeneratorSet(code, [{(0, 0), (1, 2)}, {(1, 0), (0, 3)}, {(2, 0), (0, 5)},
                                        {(3, 0), (0, 7)}, {(4, 0), (0, 11)}]
                                 + [{(m, 0)} for m in range(5, code.nrows)])
    runner.expect_pass("refusal, 5 transform entries of one block",
                       check_refused(in_order(crowded, priors), "5 transform entries"))
    slow = schedule.optimize(stall.sets[4], [20] * 32, seed=3, steps=400,
                             target=2300, iterations=12)
    runner.expect_pass("refusal, overrun", check_refused(slow, "cycles"))
    runner.expect_fail("refusal, overrun with the bypass flag", check_refused(slow, "", True))

    # Selection
    runner.expect_pass("selection, least weight", check_selection(
        [(False, 3, 5), (True, 9, 0), (True, 4, 0), (True, 4, 0)] + [(False, 0, 9)] * 4, 2, True))
    runner.expect_pass("selection, fewest unsat", check_selection(
        [(False, 3, 5), (False, 9, 2), (False, 4, 7), (False, 1, 2)] + [(False, 0, 9)] * 4, 1, False))
    runner.expect_fail("selection, wrong tie", check_selection(
        [(False, 3, 5), (False, 9, 2), (False, 4, 7), (False, 1, 2)] + [(False, 0, 9)] * 4, 3, False))

    # Committed cases
    for name in CASE_NAMES:
        folder = CASES_DIR / name
        try:
            files = load_case(folder)
        except (OSError, ValueError) as error:
            runner.expect_pass(f"case {name}", [f"unreadable: {error}"])
            continue
        runner.expect_pass(f"case {name}", check_case_files(files))
    files = load_case(CASES_DIR / "cols13")
    files["expect"][32] ^= 1 << 4
    runner.expect_fail("case, winner changed", check_case_files(files))
    files = load_case(CASES_DIR / "stall")
    files["timing"][0] += 1
    runner.expect_fail("case, ITIME changed", check_case_files(files))

    # Two decoders
    for name in CASE_NAMES:
        files, length, configs, windows = configs_of_case(CASES_DIR / name)
        runner.expect_pass(f"decoders agree, {name}",
                           check_decoders(configs, windows[:1], length, seed=17))
    files, length, configs, windows = configs_of_case(CASES_DIR / "surface")
    bent = [copy.deepcopy(config) for config in configs]
    bent[2].norm ^= 1 << 4
    runner.expect_fail("decoders agree, BETA changed on one side",
                       check_decoders(configs, windows[:1], length, seed=17, plain_configs=bent))
    files, length, configs, windows = configs_of_case(CASES_DIR / "rowsum")
    runner.expect_fail("decoders agree, plain decoder without stalls",
                       check_decoders(configs[1:2], windows[:1], length, seed=17,
                                      ignore_stalls=True))

    # Speed
    files, length, configs, windows = configs_of_case(CASES_DIR / "hgp")
    runner.expect_pass(f"one hgp window on eight engines within {WINDOW_SECONDS} s",
                       check_speed(configs, windows, length, WINDOW_SECONDS))
    runner.expect_fail("speed, limit of 1 ms", check_speed(configs, windows, length, 0.001))

    print(f"{runner.passed} passed, {len(runner.failed)} failed")
    return 1 if runner.failed else 0


if __name__ == "__main__":
    sys.exit(main())
