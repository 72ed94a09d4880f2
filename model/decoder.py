# ============================================================================
# decoder.py : bit-exact engine decode and candidate selection
# ============================================================================

from dataclasses import dataclass

import numpy as np

from schedule import (DMAX, ITERATIONS, MAX_ENTRIES, SCHEDULE_WORDS, TRANSFORM_BASE,
                      ScheduleError, sequencer_timing, unpack_entry, unpack_transform)

FAILED_COUNT = 2047

Z = 32
ENGINES = 8
WINDOW_WORDS = 16
MEASURED_BLOCKS = 32
POSTERIOR_LIMIT = 127
MESSAGE_LIMIT = 31


# ----------------------------------------------------------------------------
# Engine configuration
# ----------------------------------------------------------------------------

@dataclass
class EngineConfig:
    code: int
    norm: int
    words: list

    @property
    def ncols(self):
        return self.code & 0x3F

    @property
    def nentries(self):
        return (self.code >> 8) & 0xFF

    @property
    def alpha(self):
        return self.norm & 0xF

    @property
    def beta(self):
        return (self.norm >> 4) & 0xF


@dataclass
class Layer:
    row: int
    indices: np.ndarray
    cols: np.ndarray
    shifts: np.ndarray
    prior_mask: np.ndarray
    prior_values: np.ndarray
    pairs: list
    singles: list


def schedule_errors(entries):
    # Conditions that set ESTATUS.CFG_ERR at decode time. A REPEAT must
    # follow the first entry of its column in the same layer, so a run of
    # three entries of one column is refused too.
    errors = []
    size = 0
    for index, entry in enumerate(entries):
        size += 1
        if entry.repeat:
            previous = entries[index - 1] if index > 0 else None
            if (previous is None or previous.col != entry.col or previous.layer_end
                    or previous.repeat):
                errors.append(f"entry {index}: REPEAT without its partner")
        if entry.layer_end:
            if size > DMAX:
                errors.append(f"layer ending at entry {index} holds {size} entries")
            size = 0
    return errors


def build_layers(entries):
    layers = []
    start = 0
    for index, entry in enumerate(entries):
        if not entry.layer_end:
            continue
        members = entries[start:index + 1]
        rows = {member.row for member in members}
        if len(rows) != 1:
            raise ScheduleError(f"layer ending at entry {index} mixes rows {sorted(rows)}")
        prior_mask = []
        prior_values = []
        for k, member in enumerate(members):
            partner_of_first = member.repeat and members[k - 1].first
            prior_mask.append(member.first or partner_of_first)
            prior_values.append(members[k - 1].prior if partner_of_first else member.prior)
        pairs = [k - 1 for k, member in enumerate(members) if member.repeat]
        paired = set(pairs) | {k + 1 for k in pairs}
        layers.append(Layer(row=members[0].row,
                            indices=np.arange(start, index + 1),
                            cols=np.array([member.col for member in members]),
                            shifts=np.array([member.shift for member in members]),
                            prior_mask=np.array(prior_mask),
                            prior_values=np.array(prior_values, dtype=np.int32),
                            pairs=pairs,
                            singles=[k for k in range(len(members)) if k not in paired]))
        start = index + 1
    if start != len(entries):
        raise ScheduleError("the last entry does not close its layer")
    return layers


# ----------------------------------------------------------------------------
# Syndromes
# ----------------------------------------------------------------------------

def window_bits(windows, length):
    # Measured check bits of each window, zero beyond 64 * LENGTH.
    windows = np.asarray(windows, dtype=np.uint64).reshape(-1, WINDOW_WORDS)
    bits = (windows[:, :, None] >> np.arange(64, dtype=np.uint64)) & np.uint64(1)
    bits = bits.astype(np.uint8)
    bits[:, length:, :] = 0
    return bits.reshape(len(windows), MEASURED_BLOCKS * Z)


def set_syndrome(words, measured):
    lanes = np.arange(Z)
    syndrome = np.zeros((measured.shape[0], MEASURED_BLOCKS, Z), dtype=np.uint8)
    for m in range(MEASURED_BLOCKS):
        for j in range(4):
            item = unpack_transform(words[TRANSFORM_BASE + 4 * m + j])
            if item is None:
                continue
            row, rotation = item
            syndrome[:, row, :] ^= measured[:, Z * m + (lanes + rotation) % Z]
    return syndrome


# ----------------------------------------------------------------------------
# Decode
# ----------------------------------------------------------------------------

@dataclass
class EngineResult:
    ok: np.ndarray
    weight: np.ndarray
    unsat: np.ndarray
    corrections: np.ndarray
    overrun: bool
    cfg_err: bool
    timing: object
    posteriors: np.ndarray
    messages: np.ndarray
    syndrome: np.ndarray


def run_engine(config, windows, length):
    entries = [unpack_entry(word) for word in config.words[:config.nentries]]
    cfg_errors = schedule_errors(entries)
    if not 1 <= config.nentries <= MAX_ENTRIES:
        cfg_errors.append(f"NENTRIES {config.nentries}")
    if cfg_errors:
        raise ScheduleError("; ".join(cfg_errors))
    layers = build_layers(entries)
    timing = sequencer_timing(entries)

    measured = window_bits(windows, length)
    syndrome = set_syndrome(config.words, measured)
    count = measured.shape[0]
    lanes = np.arange(Z)
    posteriors = np.zeros((count, Z, Z), dtype=np.int32)
    messages = np.zeros((count, config.nentries, Z), dtype=np.int32)
    alpha = config.alpha
    beta = config.beta

    for iteration in range(ITERATIONS):
        for layer in layers:
            size = len(layer.cols)
            variables = (lanes[None, :] + layer.shifts[:, None]) % Z

            # Phase A
            p_in = posteriors[:, layer.cols[:, None], variables]
            if iteration == 0:
                p_in = np.where(layer.prior_mask[None, :, None],
                                layer.prior_values[None, :, None], p_in)
                r_old = np.zeros_like(p_in)
            else:
                r_old = messages[:, layer.indices, :]
            q = np.clip(p_in - r_old, -POSTERIOR_LIMIT, POSTERIOR_LIMIT)
            magnitude = np.abs(q)
            sign = (q < 0).astype(np.uint8)

            # Check node
            index_min = np.argmin(magnitude, axis=1)
            min1 = np.take_along_axis(magnitude, index_min[:, None, :], axis=1)[:, 0, :]
            masked = magnitude.copy()
            np.put_along_axis(masked, index_min[:, None, :], POSTERIOR_LIMIT, axis=1)
            min2 = masked.min(axis=1)
            sprod = syndrome[:, layer.row, :] ^ (sign.sum(axis=1) & 1).astype(np.uint8)

            # Phase B
            is_min = np.arange(size)[None, :, None] == index_min[:, None, :]
            chosen = np.where(is_min, min2[:, None, :], min1[:, None, :])
            mag_n = np.minimum((chosen * alpha) >> 4, MESSAGE_LIMIT)
            r_n = np.where((sprod[:, None, :] ^ sign) == 1, -mag_n, mag_n)
            r_d = r_n + np.floor_divide((r_old - r_n) * beta, 16)
            messages[:, layer.indices, :] = r_d
            p_n = np.clip(q + r_d, -POSTERIOR_LIMIT, POSTERIOR_LIMIT)

            # Posterior write
            for k in layer.singles:
                posteriors[:, layer.cols[k], variables[k]] = p_n[:, k]
            for k in layer.pairs:
                column = layer.cols[k]
                posteriors[:, column, variables[k]] = p_n[:, k]
                merged = posteriors[:, column, variables[k + 1]] + (r_d - r_old)[:, k + 1]
                posteriors[:, column, variables[k + 1]] = np.clip(merged, -POSTERIOR_LIMIT,
                                                                  POSTERIOR_LIMIT)

    return hard_decision(config, entries, layers, timing, posteriors, messages, syndrome)


def hard_decision(config, entries, layers, timing, posteriors, messages, syndrome):
    decision = (posteriors < 0).astype(np.uint8)
    lanes = np.arange(Z)

    unsat = np.zeros(decision.shape[0], dtype=np.int64)
    for layer in layers:
        residual = syndrome[:, layer.row, :].copy()
        for column, shift in zip(layer.cols, layer.shifts):
            residual ^= decision[:, column, (lanes + shift) % Z]
        unsat += residual.sum(axis=1).astype(np.int64)

    visited = sorted({entry.col for entry in entries if entry.first})
    unvisited = [c for c in range(config.ncols) if c not in visited]
    if unvisited:
        raise ScheduleError(f"columns {unvisited} below NCOLS are never visited")
    counted = [c for c in visited if c < config.ncols]
    weight = decision[:, counted, :].sum(axis=(1, 2)).astype(np.int64)

    corrections = np.zeros((decision.shape[0], Z), dtype=np.uint64)
    place = np.uint64(1) << np.arange(Z, dtype=np.uint64)
    for c in range(config.ncols):
        corrections[:, c] = (decision[:, c, :].astype(np.uint64) * place).sum(axis=1)

    # A cut decode reports the largest weight and count (interface
    # specification, section 3.2), so the selector passes over it.
    overrun = timing.overrun
    ok = (unsat == 0) & (not overrun)
    if overrun:
        weight = np.full_like(weight, FAILED_COUNT)
        unsat = np.full_like(unsat, FAILED_COUNT)
    return EngineResult(ok=ok, weight=weight, unsat=unsat, corrections=corrections,
                        overrun=overrun, cfg_err=False, timing=timing,
                        posteriors=posteriors, messages=messages, syndrome=syndrome)


# ----------------------------------------------------------------------------
# Selection
# ----------------------------------------------------------------------------

def select(results):
    # Least weight among consistent candidates, else fewest unsatisfied
    # checks; ties go to the lower engine number.
    count = results[0].ok.shape[0]
    winners = np.zeros(count, dtype=np.int64)
    corr_ok = np.zeros(count, dtype=bool)
    for w in range(count):
        consistent = [e for e, result in enumerate(results) if result.ok[w]]
        if consistent:
            winners[w] = min(consistent, key=lambda e: (results[e].weight[w], e))
            corr_ok[w] = True
        else:
            winners[w] = min(range(len(results)), key=lambda e: (results[e].unsat[w], e))
    return winners, corr_ok


def decode_block(configs, windows, length):
    results = [run_engine(config, windows, length) for config in configs]
    winners, corr_ok = select(results)
    corrections = np.stack([results[e].corrections[w] for w, e in enumerate(winners)])
    return results, winners, corr_ok, corrections


# ----------------------------------------------------------------------------
# Configuration from ring writes
# ----------------------------------------------------------------------------

def configs_from_writes(writes):
    # Applies {address, data} writes as the block would and returns the
    # window length and the eight engine configurations.
    length = 16
    codes = [0] * ENGINES
    norms = [0] * ENGINES
    words = [[0] * SCHEDULE_WORDS for _ in range(ENGINES)]

    def engine_write(engine, local, data):
        if local < SCHEDULE_WORDS:
            words[engine][local] = data
        elif local == 0x100:
            codes[engine] = data & 0xFF3F
        elif local == 0x101:
            norms[engine] = data & 0xFF

    for address, data in writes:
        if address == 0x0002:
            if 1 <= (data & 0x1F) <= 16:
                length = data & 0x1F
        elif 0x1000 <= address < 0x3000:
            engine_write((address - 0x1000) >> 9, address & 0x1FF, data)
        elif 0x3000 <= address < 0x3200:
            for engine in range(ENGINES):
                engine_write(engine, address & 0x1FF, data)
    configs = [EngineConfig(codes[e], norms[e], words[e]) for e in range(ENGINES)]
    return length, configs
