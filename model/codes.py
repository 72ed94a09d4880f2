# ============================================================================
# codes.py : quasi-cyclic CSS codes and their generator sets
# ============================================================================

import random

import numpy as np

Z = 32
MAX_ROWS = 32
MAX_COLS = 32
MAX_TERMS_PER_BLOCK = 4


# ----------------------------------------------------------------------------
# Circulant polynomials
# ----------------------------------------------------------------------------

# A polynomial over GF(2)[x]/(x^32 - 1) is a frozenset of exponents. A block
# matrix is a list of rows, each a dict {column: polynomial}.

def poly(*shifts):
    result = set()
    for shift in shifts:
        result ^= {shift % Z}
    return frozenset(result)


def conj(polynomial):
    return frozenset((-shift) % Z for shift in polynomial)


def times_monomial(polynomial, q):
    return frozenset((shift + q) % Z for shift in polynomial)


def row_entries(row):
    # Sorted (column, shift) list of one block row.
    return sorted((column, shift) for column, polynomial in row.items() for shift in polynomial)


def expand(rows, ncols):
    # Binary matrix of a block matrix. Entry (r, c, s) connects check 32r + i
    # to variable 32c + ((i + s) mod 32).
    matrix = np.zeros((len(rows) * Z, ncols * Z), dtype=np.uint8)
    lanes = np.arange(Z)
    for r, row in enumerate(rows):
        for column, polynomial in row.items():
            for shift in polynomial:
                matrix[r * Z + lanes, column * Z + (lanes + shift) % Z] ^= 1
    return matrix


def gf2_rank(matrix):
    # Rank over GF(2), rows packed into Python integers.
    packed = [int.from_bytes(np.packbits(line).tobytes(), "big") for line in matrix]
    pivots = {}
    for value in packed:
        while value:
            top = value.bit_length() - 1
            if top not in pivots:
                pivots[top] = value
                break
            value ^= pivots[top]
    return len(pivots)


# ----------------------------------------------------------------------------
# Lifted hypergraph product
# ----------------------------------------------------------------------------

def lifted_product(a, b):
    # H_X = [A (x) I_nb, I_ma (x) B*] and H_Z = [I_na (x) B, A* (x) I_mb] over
    # the circulant ring, so H_X H_Z^T = A (x) B* + A (x) B* = 0. A and B are
    # lists of rows of polynomials, an empty polynomial being a zero block.
    ma, na = len(a), len(a[0])
    mb, nb = len(b), len(b[0])
    offset = na * nb

    checks_x = []
    for i in range(ma):
        for j in range(nb):
            row = {}
            for k in range(na):
                if a[i][k]:
                    row[k * nb + j] = a[i][k]
            for k in range(mb):
                if b[k][j]:
                    row[offset + i * mb + k] = conj(b[k][j])
            checks_x.append(row)

    checks_z = []
    for k in range(na):
        for l in range(mb):
            row = {}
            for j in range(nb):
                if b[l][j]:
                    row[k * nb + j] = b[l][j]
            for i in range(ma):
                if a[i][k]:
                    row[offset + i * mb + l] = conj(a[i][k])
            checks_z.append(row)

    return checks_x, checks_z, na * nb + ma * mb


class Code:
    def __init__(self, name, checks, checks_dual, ncols, error_rates):
        self.name = name
        self.checks = checks
        self.checks_dual = checks_dual
        self.ncols = ncols
        self.error_rates = error_rates
        self.sets = []

    @property
    def nrows(self):
        return len(self.checks)

    def circulants(self):
        return sum(len(entries) for entries in map(row_entries, self.checks))


# ----------------------------------------------------------------------------
# Generator sets
# ----------------------------------------------------------------------------

class GeneratorSet:
    # Set row R is the sum over its terms (m, q) of x^q times measured row m.

    def __init__(self, code, terms):
        self.code = code
        self.terms = [frozenset(row_terms) for row_terms in terms]
        self.rows = [self._combine(row_terms) for row_terms in self.terms]

    def _combine(self, row_terms):
        row = {}
        for m, q in row_terms:
            for column, polynomial in self.code.checks[m].items():
                merged = row.get(column, frozenset()) ^ times_monomial(polynomial, q)
                if merged:
                    row[column] = merged
                else:
                    row.pop(column, None)
        return row

    def entries(self):
        return sum(len(row_entries(row)) for row in self.rows)

    def layer_sizes(self):
        return [len(row_entries(row)) for row in self.rows]

    def transform(self):
        # Transform entries (R, q) of every measured block m.
        by_block = {m: [] for m in range(self.code.nrows)}
        for r, row_terms in enumerate(self.terms):
            for m, q in sorted(row_terms):
                by_block[m].append((r, q))
        return by_block

    def problems(self):
        found = []
        if len(self.rows) > MAX_ROWS:
            found.append("more than 32 set rows")
        for r, row in enumerate(self.rows):
            if not row:
                found.append(f"set row {r} is empty")
            for column, polynomial in row.items():
                if len(polynomial) > 2:
                    found.append(f"set row {r} column {column} has weight {len(polynomial)}")
        covered = set()
        for row in self.rows:
            covered.update(row)
        missing = [c for c in range(self.code.ncols) if c not in covered]
        if missing:
            found.append(f"columns {missing} not covered")
        for m, items in self.transform().items():
            if len(items) > MAX_TERMS_PER_BLOCK:
                found.append(f"measured block {m} feeds {len(items)} transform entries")
        return found


class SetBuilder:
    # Elementary row operations on the measured rows keep every set a basis
    # of the same row space: a row plus a rotated other row, a rotation, and
    # a permutation are all invertible over the circulant ring.

    def __init__(self, code, rng):
        self.code = code
        self.rng = rng
        self.terms = [{(m, 0)} for m in range(code.nrows)]

    def current(self):
        return GeneratorSet(self.code, self.terms)

    def _added(self, target, source, q):
        result = set(self.terms[target])
        for m, shift in self.terms[source]:
            result ^= {(m, (shift + q) % Z)}
        return result

    def best_rotations(self, target, source):
        # Rotations q of the source row ordered by the size of the sum, so a
        # shared circulant cancels where one can.
        sizes = []
        for q in range(Z):
            row = GeneratorSet(self.code, [self._added(target, source, q)]).rows[0]
            sizes.append((len(row_entries(row)), q))
        sizes.sort()
        return sizes

    def try_add(self, target, source, q, max_layer, max_entries):
        before = self.terms[target]
        self.terms[target] = self._added(target, source, q)
        candidate = self.current()
        if (candidate.problems() or max(candidate.layer_sizes()) > max_layer
                or candidate.entries() > max_entries):
            self.terms[target] = before
            return False
        return True

    def rotate(self, target, q):
        self.terms[target] = {(m, (shift + q) % Z) for m, shift in self.terms[target]}

    def shuffle(self):
        self.rng.shuffle(self.terms)


def shares_column(code, first, second):
    return bool(set(code.checks[first]) & set(code.checks[second]))


def build_sets(code, seed, additions, max_layer=16, max_entries=128, special=None):
    # Set 0 is the measured set. Set k > 0 gets additions[k] row additions
    # that cancel a circulant where they can, random rotations and a random
    # row order. `special` is called on set 1's builder for a set of a
    # particular shape.
    rng = random.Random(seed)
    sets = [GeneratorSet(code, [{(m, 0)} for m in range(code.nrows)])]
    for k in range(1, 8):
        builder = SetBuilder(code, rng)
        if k == 1 and special is not None:
            special(builder)
        else:
            done = 0
            attempts = 0
            while done < additions[k] and attempts < 2000:
                attempts += 1
                target, source = rng.sample(range(code.nrows), 2)
                if not shares_column(code, target, source):
                    continue
                size, q = builder.best_rotations(target, source)[0]
                if builder.try_add(target, source, q, max_layer, max_entries):
                    done += 1
            if done < additions[k]:
                raise ValueError(f"{code.name}: set {k} took {done} of {additions[k]} additions")
            for r in range(code.nrows):
                builder.rotate(r, rng.randrange(Z))
            builder.shuffle()
        generator_set = builder.current()
        problems = generator_set.problems()
        if problems:
            raise ValueError(f"{code.name}: set {k}: {problems}")
        sets.append(generator_set)
    code.sets = sets
    return code


def fill_to_entries(builder, target_entries, max_layer=16):
    # Row additions until the set holds exactly target_entries entries.
    code = builder.code
    rng = builder.rng
    for _ in range(5000):
        if builder.current().entries() == target_entries:
            return
        target, source = rng.sample(range(code.nrows), 2)
        if shares_column(code, target, source):
            size, q = builder.best_rotations(target, source)[0]
            builder.try_add(target, source, q, max_layer, target_entries)
    raise ValueError(f"{code.name}: could not reach {target_entries} entries")


# ----------------------------------------------------------------------------
# Codes of the test cases
# ----------------------------------------------------------------------------

def random_monomials(rng, rows, cols, zeros=()):
    return [[frozenset() if (i, j) in zeros else poly(rng.randrange(Z)) for j in range(cols)]
            for i in range(rows)]


def surface_code():
    # Surface code on a cylinder 32 around: the product of an open repetition
    # code of 12 bits with the cyclic one (1 + x), so every check holds a
    # weight-2 circulant.
    bits = 12
    repetition = [[poly(0) if k in (i, i + 1) else frozenset() for k in range(bits)]
                  for i in range(bits - 1)]
    checks, dual, ncols = lifted_product(repetition, [[poly(0, -1)]])
    code = Code("surface", checks, dual, ncols, [0.02] * ncols)

    def adjacent_sums(builder):
        for r in range(0, code.nrows - 1, 3):
            builder.try_add(r, r + 1, 0, 16, 128)
        builder.try_add(2, 3, 5, 16, 128)
        for r in range(code.nrows):
            builder.rotate(r, builder.rng.randrange(Z))

    return build_sets(code, seed=101, additions=[0, 0, 4, 2, 5, 3, 6, 4], special=adjacent_sums)


def hgp_base(name):
    # A (4 x 2) and B (4 x 8) give 32 block rows and 32 block columns. B has
    # four columns of weight two and four of weight one, so the measured set
    # holds 112 entries.
    rng = random.Random(202)
    a = random_monomials(rng, 4, 2)
    support = {(j, j) for j in range(4)} | {((j + 1) % 4, j) for j in range(4)}
    support |= {(j % 4, j) for j in range(4, 8)}
    zeros = {(i, j) for i in range(4) for j in range(8)} - support
    b = random_monomials(rng, 4, 8, zeros)
    checks, dual, ncols = lifted_product(a, b)
    return Code(name, checks, dual, ncols, [0.012] * ncols)


def hgp_code():
    # Row additions bring the largest set to exactly 128 entries.
    code = hgp_base("hgp")

    def largest(builder):
        fill_to_entries(builder, 128)
        builder.shuffle()

    return build_sets(code, seed=203, additions=[0, 0, 6, 9, 4, 12, 8, 10], special=largest)


def cols13_code():
    # A (2 x 3) and B (2 x 3) give 6 block rows and 13 block columns. The
    # B-part columns are noisier, so their priors differ.
    rng = random.Random(303)
    a = random_monomials(rng, 2, 3)
    b = random_monomials(rng, 2, 3)
    checks, dual, ncols = lifted_product(a, b)
    rates = [0.02] * 9 + [0.05] * 4
    code = Code("cols13", checks, dual, ncols, rates)
    return build_sets(code, seed=304, additions=[0, 1, 2, 1, 3, 2, 1, 2])


def rowsum_code():
    # A and B both full 3 x 4: 12 block rows of 7 circulants, 25 columns.
    rng = random.Random(404)
    a = random_monomials(rng, 3, 4)
    b = random_monomials(rng, 3, 4)
    checks, dual, ncols = lifted_product(a, b)
    code = Code("rowsum", checks, dual, ncols, [0.015] * ncols)

    def disjoint_sum(builder):
        # Row 0 is (i, j) = (0, 0); row 5 is (1, 1) and shares no column.
        if shares_column(code, 0, 5):
            raise ValueError("rowsum: rows 0 and 5 share a column")
        builder.try_add(0, 5, 9, 16, 128)

    return build_sets(code, seed=405, additions=[0, 0, 1, 2, 1, 3, 2, 1], special=disjoint_sum)


def stall_code():
    # The hypergraph product above, with sets 1 to 7 filled to exactly 128
    # entries.
    code = hgp_base("stall")
    rng = random.Random(505)
    sets = [GeneratorSet(code, [{(m, 0)} for m in range(code.nrows)])] + [None] * 7
    for k in range(1, 8):
        builder = SetBuilder(code, rng)
        fill_to_entries(builder, 128)
        for r in range(code.nrows):
            builder.rotate(r, rng.randrange(Z))
        builder.shuffle()
        sets[k] = builder.current()
        problems = sets[k].problems()
        if problems:
            raise ValueError(f"stall: set {k}: {problems}")
    code.sets = sets
    return code


CODES = {
    "surface": surface_code,
    "hgp": hgp_code,
    "cols13": cols13_code,
    "rowsum": rowsum_code,
    "stall": stall_code,
}
