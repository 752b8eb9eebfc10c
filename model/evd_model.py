"""EVD engine reference model, bit-exact."""

MU = 0x0100
LOAD_SHIFT = 5
U_BITS = 24
U_EXTRA = U_BITS - 16
ITER_MIN = 8
ITER_MAX = 32
ITER_RESET = 16
WEIGHT_ONE = 0x8000
WEIGHT_EXP_MAX = 15
RECIP_TABLE_BITS = 6
RSQRT_TABLE_BITS = 8
SUM_BITS = 24


# rounding and saturation

def round_shift(value, shift):
    """Divide by 2**shift, rounding half to even."""
    if shift <= 0:
        return value << (-shift)
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and (quotient & 1)):
        quotient += 1
    return quotient


def saturate(value, bits=16):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    if value > high:
        return high, True
    if value < low:
        return low, True
    return value, False


def sat16(value):
    return saturate(value, 16)[0]


def leading_shift(value, top_bit):
    """Left shift that brings bit top_bit of a positive value to one."""
    shift = 0
    while not (value << shift) & (1 << top_bit):
        shift += 1
    return shift


# seed tables

def recip_seed(index):
    """1/c at the middle of interval index of c in [1, 2), unsigned Q1.15."""
    divisor = (1 << (RECIP_TABLE_BITS + 1)) + 2 * index + 1
    return ((1 << (RECIP_TABLE_BITS + 17)) // divisor + 1) >> 1


def isqrt(value):
    root = 0
    bit = 1 << ((value.bit_length() + 1) & ~1)
    while bit:
        if value >= root + bit:
            value -= root + bit
            root = (root >> 1) + bit
        else:
            root >>= 1
        bit >>= 2
    return root


def rsqrt_seed(index):
    """1/sqrt(x) at the middle of interval index of x = 4m in [1, 4), unsigned Q1.15.

    The interval of m in [0.25, 1) is 2**-RSQRT_TABLE_BITS wide, so x is
    (2 index + 1) / 2**(RSQRT_TABLE_BITS - 1) at its middle.
    """
    scaled = (1 << (2 * 15 + 2 + RSQRT_TABLE_BITS - 1)) // (2 * index + 1)
    return (isqrt(scaled) + 1) >> 1


RECIP_TABLE = [recip_seed(i) for i in range(1 << RECIP_TABLE_BITS)]
RSQRT_TABLE = [rsqrt_seed(i) for i in range(1 << RSQRT_TABLE_BITS)]


# reciprocal and reciprocal square root

def normalize(u):
    """u > 0 in Q1.23 as (15-bit mantissa in [0x4000, 0x7FFF], shift); the low eight bits are dropped."""
    shift = leading_shift(u, U_BITS - 2)
    return (u << shift) >> U_EXTRA, shift


def recip_seed_of(u):
    mantissa, shift = normalize(u)
    c = mantissa << 1
    index = (c >> (15 - RECIP_TABLE_BITS)) & ((1 << RECIP_TABLE_BITS) - 1)
    return c, RECIP_TABLE[index], shift


def newton_factor(c, seed):
    """2 - c*seed as unsigned Q1.15 (about 0x8000)."""
    return 0x10000 - round_shift(c * seed, 15)


def reciprocal(u):
    """1/u for u in Q1.23: mantissa * 2**exponent / 2**15, mantissa in [0x4000, 0x8000].

    u = 0 gives (0, 0): the reciprocal of an empty cell is zero.
    """
    if u <= 0:
        return 0, 0
    c, seed, shift = recip_seed_of(u)
    factor = newton_factor(c, seed)
    mantissa = min(round_shift(seed * factor, 15), 0x8000)
    return mantissa, shift + 1


def rsqrt(u):
    """1/sqrt(u) for u in Q1.23: mantissa * 2**exponent / 2**15, mantissa in [0x4000, 0x8000]."""
    if u <= 0:
        return 0, 0
    shift = leading_shift(u, U_BITS - 2) & ~1
    mantissa_u = (u << shift) >> U_EXTRA
    index = (mantissa_u >> (15 - RSQRT_TABLE_BITS)) & ((1 << RSQRT_TABLE_BITS) - 1)
    seed = RSQRT_TABLE[index]
    square = round_shift(seed * seed, 15)
    product = round_shift(mantissa_u * square, 13)
    factor = 3 * 0x8000 - product
    mantissa = min(round_shift(seed * factor, 16), 0x8000)
    return mantissa, shift // 2 + 1


def scale(value, factor, fraction=15):
    """value * factor for a (mantissa, exponent) factor, rounded to Q1.15, saturated."""
    mantissa, exponent = factor
    return saturate(round_shift(value * mantissa, fraction - exponent))


# boundary and internal cells, A pass

class Boundary:
    def __init__(self):
        self.u = 0
        self.recip = (0, 0)

    def clear(self):
        self.u = 0
        self.recip = (0, 0)

    def update(self, v, weight, stats=None):
        """Absorb one row element v with weight (mantissa, exponent).

        Returns the rotation values for the internal cells and the weight
        of the row that leaves towards the next boundary.
        """
        weight_mantissa, weight_exponent = weight
        u_old = self.u
        square = v * v
        p = round_shift(v * weight_mantissa, 15 + weight_exponent)
        k = (round_shift(v * self.recip[0], 15), self.recip[1])

        u_sum = (u_old << (22 + weight_exponent)) + square * weight_mantissa
        u_new, u_hit = saturate(round_shift(u_sum, 22 + weight_exponent), U_BITS)
        note(stats, "boundary.u", u_hit)
        keep(stats, "boundary.u", u_sum, 22 + weight_exponent, U_BITS)

        if u_old > 0 and weight_mantissa > 0 and u_new > 0:
            old_mantissa, old_shift = normalize(u_old)
            carried = round_shift(weight_mantissa * old_mantissa, 15)
        else:
            old_shift = 0
            carried = 0

        if u_new > 0:
            c, seed, new_shift = recip_seed_of(u_new)
            factor = newton_factor(c, seed)
            recip_mantissa = min(round_shift(seed * factor, 15), 0x8000)
            recip_exponent = new_shift + 1
            partial = round_shift(carried * seed, 15)
            ratio = round_shift(partial * factor, 15)
        else:
            recip_mantissa, recip_exponent = 0, 0
            ratio = 0

        if ratio > 0:
            lift = leading_shift(ratio, 14) if ratio < 0x4000 else 0
            exponent = weight_exponent + old_shift - recip_exponent + lift
            mantissa = min(ratio << lift, 0x8000)
            if exponent < 0:
                out_weight = (WEIGHT_ONE, 0)
            elif exponent > WEIGHT_EXP_MAX:
                out_weight = (0, 0)
            else:
                out_weight = (mantissa, exponent)
        else:
            out_weight = (0, 0)

        self.u = u_new
        self.recip = (recip_mantissa, recip_exponent)
        return p, k, out_weight


def k_operand(k):
    """k as the internal cells' 32-bit multiplicand, m_k 2^e, saturated."""
    k_mantissa, k_exponent = k
    return saturate(k_mantissa << k_exponent, 32)


def internal_update(u, v, p, k, stats=None):
    """One internal cell, u in Q1.23: returns (u', v')."""
    v_sum = (v << 23) - k_operand(k)[0] * u
    u_sum = (u << 7) + p * v
    v_new, v_hit = saturate(round_shift(v_sum, 23))
    u_new, u_hit = saturate(round_shift(u_sum, 7), U_BITS)
    note(stats, "internal.v", v_hit)
    note(stats, "internal.u", u_hit)
    keep(stats, "internal.v", v_sum, 23)
    keep(stats, "internal.u", u_sum, 7, U_BITS)
    return u_new, v_new


# the three passes of one iteration

POINTS = ("boundary.k", "boundary.u", "boundary.q", "internal.v", "internal.u", "internal.r", "internal.x",
          "column.s", "column.b", "vector.v")


class Stats:
    """Saturation points hit while solving one matrix, as (iteration, point) pairs.

    A point counts a value whose rounding lies outside its format, so that the
    clamp selected an end of the format. With record set, values also lists every
    value that a point rounds, before its rounding (see keep).
    """

    def __init__(self, record=False):
        self.iteration = 0
        self.hits = set()
        self.values = [] if record else None

    @property
    def saturated(self):
        return bool(self.hits)

    @property
    def points(self):
        return {point for _, point in self.hits}

    def iterations(self, point):
        return sorted(iteration for iteration, name in self.hits if name == point)


def note(stats, point, hit):
    if stats is not None and hit:
        stats.hits.add((stats.iteration, point))


def keep(stats, point, numerator, shift, bits=16):
    """Record numerator / 2^shift, a point's value in units of its LSB, with the ends of its format."""
    if stats is not None and stats.values is not None:
        high = (1 << (bits - 1)) - 1
        stats.values.append((stats.iteration, point, numerator, shift, -high - 1, high))


def keep_k(stats, product, exponent):
    """Record K where it rounds, as v y / 2^15 in units of 2^exponent.

    K = round(v y / 2^15) 2^e saturates exactly when the rounded mantissa lies
    outside [-2^(31 - e), 2^(31 - e) - 1], so those are the ends that count.
    """
    if stats is not None and stats.values is not None:
        stats.values.append((stats.iteration, "boundary.k", product, 15,
                             -((1 << 31) >> exponent), ((1 << 31) - 1) >> exponent))


def a_pass(rows, stats=None):
    """Build U = D R from the rows of A; returns U as a 4x4 upper triangle."""
    boundaries = [Boundary() for _ in range(4)]
    u = [[0] * 4 for _ in range(4)]
    for row in rows:
        v = list(row)
        weight = (WEIGHT_ONE, 0)
        for m in range(4):
            recip = boundaries[m].recip
            p, k, out_weight = boundaries[m].update(v[m], weight, stats)

            # Boundary 3 has no internal cell to take k
            if m < 3:
                note(stats, "boundary.k", k_operand(k)[1])
                keep_k(stats, v[m] * recip[0], k[1])
            for j in range(m + 1, 4):
                u[m][j], v[j] = internal_update(u[m][j], v[j], p, k, stats)
            weight = out_weight
    for m in range(4):
        u[m][m] = boundaries[m].u
    return u


def factors(u):
    return [rsqrt(u[m][m]) for m in range(4)]


def q_factor(u, f):
    """f (2 - u f^2) with a Q1.23 mantissa, so that the Q pass divides by exactly u f.

    With f alone, the Q pass would divide by 1/f and the R pass multiply by u f, and
    their ratio u f^2, off 1 by the rounding of f, would scale B by that much on every
    iteration.
    """
    mantissa, exponent = f
    if mantissa == 0:
        return 0, 0
    product = u * mantissa * mantissa
    t = round_shift(product << (2 * exponent), 53 - 23)
    correction = (2 << 23) - t
    return round_shift(mantissa * correction, 15), exponent


def q_factors(u, f):
    return [q_factor(u[m][m], f[m]) for m in range(4)]


def q_pass(rows, u, f, fq, stats=None):
    """Solve q R = a for every row a; returns Q as rows, in Q2.14 so that it holds 1."""
    q_rows = []
    for row in rows:
        x = list(row)
        q = [0] * 4
        for m in range(4):
            q[m], q_hit = scale(x[m], fq[m], 24)
            note(stats, "boundary.q", q_hit)
            keep(stats, "boundary.q", x[m] * fq[m][0], 24 - fq[m][1])
            for j in range(m + 1, 4):
                r, r_hit = scale(u[m][j], f[m], 23)
                x_sum = (x[j] << 15) - 2 * q[m] * r
                x[j], x_hit = saturate(round_shift(x_sum, 15))
                note(stats, "internal.r", r_hit)
                note(stats, "internal.x", x_hit)
                keep(stats, "internal.r", u[m][j] * f[m][0], 23 - f[m][1])
                keep(stats, "internal.x", x_sum, 15)
        q_rows.append(q)
    return q_rows


def r_pass(q_rows, u, f, stats):
    """Columns of D R Q, scaled by f; returns A_next as rows."""
    result = [[0] * 4 for _ in range(4)]
    for j in range(4):
        for m in range(4):
            total = 0
            for l in range(m, 4):
                total += u[m][l] * q_rows[l][j]
            rounded, s_hit = saturate(round_shift(total, 37 - (SUM_BITS - 1)), SUM_BITS)
            mantissa, exponent = f[m]
            value, b_hit = saturate(round_shift(rounded * mantissa, SUM_BITS - 1 - exponent))
            note(stats, "column.s", s_hit)
            note(stats, "column.b", b_hit)
            keep(stats, "column.s", total, 37 - (SUM_BITS - 1), SUM_BITS)
            keep(stats, "column.b", rounded * mantissa, SUM_BITS - 1 - exponent)
            result[j][m] = value
    return result


def accumulate(v_rows, q_rows, first, stats):
    """V Q in Q2.14, with V taken as the identity on the first iteration."""
    if first:
        return [list(r) for r in q_rows]
    result = [[0] * 4 for _ in range(4)]
    for i in range(4):
        for j in range(4):
            total = sum(v_rows[i][l] * q_rows[l][j] for l in range(4))
            value, hit = saturate(round_shift(total, 14))
            note(stats, "vector.v", hit)
            keep(stats, "vector.v", total, 14)
            result[i][j] = value
    return result


# whole solution

def load(matrix):
    """B = c A + mu I with c = 1 - 2^-5, as the array sees it on iteration 0."""
    rows = []
    for i in range(4):
        row = []
        for j in range(4):
            value = round_shift(matrix[i][j] * ((1 << LOAD_SHIFT) - 1), LOAD_SHIFT)
            if i == j:
                value += MU
            row.append(sat16(value))
        rows.append(row)
    return rows


def unload(value):
    """lambda = (b - mu) / c, with 1/c taken as 1 + 2^-5 + 2^-10 + 2^-15 + 2^-20."""
    scale = sum(1 << (4 * LOAD_SHIFT - LOAD_SHIFT * n) for n in range(5))
    return sat16(round_shift((value - MU) * scale, 4 * LOAD_SHIFT))


def clamp_iterations(count):
    return min(max(count, ITER_MIN), ITER_MAX)


def solve_with_stats(matrix, iterations=ITER_RESET, trace=None, record=False):
    """Returns (eigenvalues, eigenvectors as columns, Stats) in Q1.15 integers."""
    stats = Stats(record)
    a = load(matrix)
    v = None
    for k in range(iterations):
        stats.iteration = k
        u = a_pass(a, stats)
        f = factors(u)
        fq = q_factors(u, f)
        q = q_pass(a, u, f, fq, stats)
        a_next = r_pass(q, u, f, stats)
        v = accumulate(v, q, k == 0, stats)
        if trace is not None:
            trace.append({"a": a, "u": u, "f": f, "q": q})
        a = a_next
    eigenvalues = [unload(a[m][m]) for m in range(4)]
    eigenvectors = [[sat16(v[i][k] << 1) for i in range(4)] for k in range(4)]
    return eigenvalues, eigenvectors, stats


def solve(matrix, iterations=ITER_RESET, trace=None):
    """Returns (eigenvalues, eigenvectors as columns, saturated) in Q1.15 integers.

    The flag is set by any saturation point of the array or the rescale unit.
    """
    eigenvalues, eigenvectors, stats = solve_with_stats(matrix, iterations, trace)
    return eigenvalues, eigenvectors, stats.saturated


def saturation_points(matrix, iterations=ITER_RESET, record=False):
    """The Stats of one solution, naming every saturation point that it hit and in which iterations."""
    return solve_with_stats(matrix, iterations, record=record)[2]


def pack(elements):
    word = 0
    for j, value in enumerate(elements):
        word |= (value & 0xFFFF) << (16 * j)
    return word


def unpack(word):
    values = []
    for j in range(4):
        value = (word >> (16 * j)) & 0xFFFF
        values.append(value - 0x10000 if value & 0x8000 else value)
    return values


def solution_beats(matrix, iterations=ITER_RESET):
    eigenvalues, eigenvectors, _ = solve(matrix, iterations)
    return [pack(eigenvalues)] + [pack(vector) for vector in eigenvectors]


# ring counters

COUNT_STOP = 0xFFFF
COUNT_WRAP = 0x10000
COUNTERS = ("DROP_COUNT", "SAT_COUNT", "SOLVED_COUNT")
COUNTER_OF_EVENT = {"drop": "DROP_COUNT", "sat": "SAT_COUNT", "solved": "SOLVED_COUNT"}


def counter_values(events, clears=(), resets=(), at=None):
    """DROP_COUNT, SAT_COUNT and SOLVED_COUNT at clk edge at, or after every event.

    Times are clk edges. An event (edge, name), with name "drop", "sat" or
    "solved", is taken by its counter at that edge, so it happened in the
    cycle that ends there. A flagged solution is a "sat" and a "solved" at
    one edge. A clear or a core reset at edge C sets all three counters to 0,
    and an event at C itself is lost. DROP_COUNT and SAT_COUNT stop at 0xFFFF
    and SOLVED_COUNT wraps.
    """
    zeros = [edge for edge in list(clears) + list(resets) if at is None or edge <= at]
    start = max(zeros) if zeros else None
    counts = dict.fromkeys(COUNTERS, 0)
    for edge, name in events:
        if start is not None and edge <= start:
            continue
        if at is not None and edge > at:
            continue
        counts[COUNTER_OF_EVENT[name]] += 1
    return {
        "DROP_COUNT": min(counts["DROP_COUNT"], COUNT_STOP),
        "SAT_COUNT": min(counts["SAT_COUNT"], COUNT_STOP),
        "SOLVED_COUNT": counts["SOLVED_COUNT"] % COUNT_WRAP,
    }


def pack_counters(values):
    """The three counters in one word: DROP_COUNT in bits 15:0, SAT_COUNT 31:16, SOLVED_COUNT 47:32."""
    return values["DROP_COUNT"] | values["SAT_COUNT"] << 16 | values["SOLVED_COUNT"] << 32
