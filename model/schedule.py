# ============================================================================
# schedule.py : schedule compiler and sequencer timing
# ============================================================================

import random
from dataclasses import dataclass

from codes import MAX_TERMS_PER_BLOCK

ITERATIONS = 12
FIRST_ISSUE = 132
DMAX = 16
MAX_ENTRIES = 128
MAX_ITERATION_CYCLES = 160
MAX_DECODE_CYCLES = 1920
LAST_WRITE_LIMIT = 2047
SCHEDULE_WORDS = 256
TRANSFORM_BASE = 128


class ScheduleError(Exception):
    pass


@dataclass
class Entry:
    col: int
    shift: int
    layer_end: bool = False
    first: bool = False
    repeat: bool = False
    prior: int = 0
    row: int = 0


# ----------------------------------------------------------------------------
# Word formats
# ----------------------------------------------------------------------------

def pack_entry(entry):
    return (entry.col
            | entry.shift << 5
            | int(entry.layer_end) << 10
            | int(entry.first) << 11
            | int(entry.repeat) << 12
            | entry.prior << 13
            | entry.row << 20)


def unpack_entry(word):
    return Entry(col=word & 0x1F,
                 shift=(word >> 5) & 0x1F,
                 layer_end=bool(word >> 10 & 1),
                 first=bool(word >> 11 & 1),
                 repeat=bool(word >> 12 & 1),
                 prior=(word >> 13) & 0x7F,
                 row=(word >> 20) & 0x1F)


def pack_transform(row, rotation):
    return row | rotation << 5 | 1 << 10


def unpack_transform(word):
    if not word >> 10 & 1:
        return None
    return word & 0x1F, (word >> 5) & 0x1F


# ----------------------------------------------------------------------------
# Sequencer timing
# ----------------------------------------------------------------------------

@dataclass
class Timing:
    issue: list
    iteration_starts: list
    w_last: int
    iteration_cycles: list

    @property
    def longest_iteration(self):
        return max(self.iteration_cycles)

    @property
    def decode_cycles(self):
        return self.w_last + 1 - 128

    @property
    def overrun(self):
        return self.w_last > LAST_WRITE_LIMIT

    @property
    def stalls(self):
        count = 0
        for before, after in zip(self.issue, self.issue[1:]):
            count += after - before - 1
        return count

    def itime(self):
        if self.overrun:
            return 0xFFFFF
        return min(self.longest_iteration, 255) | (self.decode_cycles & 0xFFF) << 8


def sequencer_timing(entries, iterations=ITERATIONS):
    # Issue cycle of every entry through the iterations, by the rules of the
    # decoding specification, section 3. Layers are counted across
    # iterations, so B of the previous layer carries over.
    last_write = {}
    issue = []
    starts = []
    previous_issue = FIRST_ISSUE - 1
    previous_b = None
    previous_size = 0
    layer = []
    w_last = None

    for iteration in range(iterations):
        for index, entry in enumerate(entries):
            t = previous_issue + 1
            exempt = entry.repeat or (iteration == 0 and entry.first)
            if not exempt and entry.col in last_write:
                t = max(t, last_write[entry.col] + 1)
            if not layer and previous_b is not None:
                t = max(t, previous_b - 5)
            if index == 0:
                starts.append(t)
            issue.append(t)
            previous_issue = t
            layer.append(index)

            if entry.layer_end:
                b = t + 6
                if previous_b is not None:
                    b = max(b, previous_b + previous_size)
                for position, member in enumerate(layer):
                    partner_follows = (position + 1 < len(layer)
                                       and entries[layer[position + 1]].repeat)
                    if not partner_follows:
                        last_write[entries[member].col] = b + position + 6
                w_last = b + len(layer) - 1 + 6
                previous_b = b
                previous_size = len(layer)
                layer = []

    if layer:
        raise ScheduleError("the last entry does not close its layer")
    cycles = [after - before for before, after in zip(starts, starts[1:])]
    cycles.append(w_last + 1 - starts[-1])
    return Timing(issue, starts, w_last, cycles)


# ----------------------------------------------------------------------------
# Schedule of one generator set
# ----------------------------------------------------------------------------

class Schedule:
    def __init__(self, generator_set, priors, layer_order, item_orders):
        # layer_order lists set rows; item_orders[r] lists the columns of set
        # row r in issue order. A weight-2 circulant becomes a REPEAT pair.
        self.generator_set = generator_set
        self.priors = priors
        self.layer_order = list(layer_order)
        self.item_orders = {r: list(order) for r, order in item_orders.items()}
        self.entries = self._entries()

    def _entries(self):
        entries = []
        seen = set()
        for r in self.layer_order:
            row = self.generator_set.rows[r]
            for column in self.item_orders[r]:
                shifts = sorted(row[column])
                for k, shift in enumerate(shifts):
                    first = k == 0 and column not in seen
                    entries.append(Entry(col=column, shift=shift, first=first, repeat=k == 1,
                                         prior=self.priors[column] if first else 0, row=r))
                seen.add(column)
            entries[-1].layer_end = True
        return entries

    def timing(self, iterations=ITERATIONS):
        return sequencer_timing(self.entries, iterations)

    def words(self):
        words = [0] * SCHEDULE_WORDS
        for index, entry in enumerate(self.entries):
            words[index] = pack_entry(entry)
        for m, items in self.generator_set.transform().items():
            for j, (row, rotation) in enumerate(items):
                words[TRANSFORM_BASE + 4 * m + j] = pack_transform(row, rotation)
        return words

    def check(self, allow_overrun=False):
        # Refusals of the compiler. allow_overrun lifts only the cycle limits,
        # for a schedule that is meant to overrun.
        problems = []
        if len(self.entries) > MAX_ENTRIES:
            problems.append(f"{len(self.entries)} entries")
        entry_counts = [sum(len(p) for p in self.generator_set.rows[r].values())
                        for r in self.layer_order]
        if max(entry_counts) > DMAX:
            problems.append(f"a layer of {max(entry_counts)} entries")
        for m, items in self.generator_set.transform().items():
            if len(items) > MAX_TERMS_PER_BLOCK:
                problems.append(f"measured block {m} has {len(items)} transform entries")
        problems.extend(self.generator_set.problems())
        if sorted(self.layer_order) != list(range(len(self.generator_set.rows))):
            problems.append("layer order is not a permutation of the set rows")
        timing = self.timing()
        if not allow_overrun:
            if timing.decode_cycles > MAX_DECODE_CYCLES:
                problems.append(f"decode takes {timing.decode_cycles} cycles")
            if timing.longest_iteration > MAX_ITERATION_CYCLES:
                problems.append(f"an iteration takes {timing.longest_iteration} cycles")
        if problems:
            raise ScheduleError("; ".join(problems))
        return timing


# ----------------------------------------------------------------------------
# Ordering
# ----------------------------------------------------------------------------

def greedy_layer_order(rows, rng):
    # Each next layer shares as few columns as possible with the last three.
    remaining = list(range(len(rows)))
    rng.shuffle(remaining)
    order = [remaining.pop(0)]
    while remaining:
        def overlap(r):
            score = 0
            for distance, weight in ((1, 9), (2, 3), (3, 1)):
                if len(order) >= distance:
                    score += weight * len(set(rows[r]) & set(rows[order[-distance]]))
            return score
        best = min(remaining, key=overlap)
        remaining.remove(best)
        order.append(best)
    return order


def recency_item_orders(rows, layer_order):
    # Inside a layer, columns written late by the layers just before are read
    # last, and columns that the next layers read soon are written first.
    count = len(layer_order)
    orders = {}
    for position, r in enumerate(layer_order):
        def key(column):
            back = next((d for d in range(1, 4) if column in rows[layer_order[(position - d) % count]]), 4)
            ahead = next((d for d in range(1, 4) if column in rows[layer_order[(position + d) % count]]), 4)
            return (-back, ahead, column)
        orders[r] = sorted(rows[r], key=key)
    return orders


def optimize(generator_set, priors, seed, steps=3000, target=None, iterations=3):
    # Local search on the layer order and the column order inside layers.
    # With target unset the decode cycles are minimized; otherwise the search
    # drives them toward target (a schedule meant to stall).
    rng = random.Random(seed)
    rows = generator_set.rows
    layer_order = greedy_layer_order(rows, rng)
    item_orders = recency_item_orders(rows, layer_order)

    def cost(order, items):
        timing = Schedule(generator_set, priors, order, items).timing(iterations)
        if target is None:
            return timing.w_last, timing.stalls
        return abs(timing.w_last - target), timing.stalls

    if target is not None:
        layer_order.sort(key=lambda r: sorted(rows[r]))
        item_orders = {r: sorted(rows[r], reverse=True) for r in range(len(rows))}

    best = cost(layer_order, item_orders)
    for _ in range(steps):
        if target is None and best[1] == 0:
            break
        order = list(layer_order)
        items = item_orders
        move = rng.random()
        if move < 0.4:
            i, j = rng.sample(range(len(order)), 2)
            order[i], order[j] = order[j], order[i]
        elif move < 0.6:
            i, j = rng.sample(range(len(order)), 2)
            order.insert(j, order.pop(i))
        else:
            r = rng.choice(order)
            if len(item_orders[r]) < 2:
                continue
            columns = list(item_orders[r])
            i, j = rng.sample(range(len(columns)), 2)
            columns[i], columns[j] = columns[j], columns[i]
            items = dict(item_orders)
            items[r] = columns
        trial = cost(order, items)
        if trial <= best:
            best = trial
            layer_order = order
            item_orders = items
    return Schedule(generator_set, priors, layer_order, item_orders)
