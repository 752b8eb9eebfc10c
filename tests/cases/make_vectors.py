#!/usr/bin/env python3
"""Testbench vectors for the EVD engine."""

import cmath
import json
import math
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import edge_search  # noqa: E402
import evd_model  # noqa: E402
from evd_model import COUNT_STOP  # noqa: E402

OUT_DIR = os.path.join(ROOT, "tb", "vectors")
SATURATION_FILE = os.path.join(ROOT, "tests", "cases", "saturation_cases.json")
COUNTS = (8, 16, 32)
RANDOM_CASES = 128

# The testbench's tables hold this many cases
MAX_CASES = 256
SEED = 20261
ONE = 32768
FULL = 0x7FFF
NEGATIVE_FULL = -0x8000


# matrix helpers

def quantize(matrix):
    """Q1.15 integers of a real symmetric matrix, saturated at full scale."""
    result = [[0] * 4 for _ in range(4)]
    for i in range(4):
        for j in range(4):
            value = int(round(matrix[i][j] * ONE))
            result[i][j] = max(NEGATIVE_FULL, min(FULL, value))
    return result


def fix_trace(matrix):
    """Move the rounding error of the trace onto the largest diagonal element."""
    error = ONE - sum(matrix[i][i] for i in range(4))
    largest = max(range(4), key=lambda i: matrix[i][i])
    matrix[largest][largest] = max(NEGATIVE_FULL, min(FULL, matrix[largest][largest] + error))
    return matrix


def diagonal(values):
    return [[values[i] if i == j else 0 for j in range(4)] for i in range(4)]


def outer_sum(vectors, weights):
    matrix = [[0.0] * 4 for _ in range(4)]
    for vector, weight in zip(vectors, weights):
        for i in range(4):
            for j in range(4):
                matrix[i][j] += weight * vector[i] * vector[j]
    return matrix


def normalized(vector):
    length = math.sqrt(sum(x * x for x in vector))
    return [x / length for x in vector]


def random_orthogonal(rng):
    """Gram-Schmidt on Gaussian columns, as rows of a 4x4 list."""
    basis = []
    while len(basis) < 4:
        vector = [rng.gauss(0.0, 1.0) for _ in range(4)]
        for other in basis:
            dot = sum(a * b for a, b in zip(vector, other))
            vector = [a - dot * b for a, b in zip(vector, other)]
        if math.sqrt(sum(x * x for x in vector)) > 1e-6:
            basis.append(normalized(vector))
    return basis


def with_spectrum(rng, eigenvalues):
    return outer_sum(random_orthogonal(rng), eigenvalues)


# radar covariances

def steering(angle):
    return [cmath.exp(1j * math.pi * n * math.sin(angle)) for n in range(4)]


def real_covariance(rng, powers, snapshots, noise):
    """Forward-backward averaged covariance after the unitary transform, unit trace."""
    size = 4
    covariance = [[0j] * size for _ in range(size)]
    angles = [rng.uniform(-1.2, 1.2) for _ in powers]
    for _ in range(snapshots):
        sample = [complex(rng.gauss(0, 1), rng.gauss(0, 1)) * math.sqrt(noise / 2) for _ in range(size)]
        for power, angle in zip(powers, angles):
            amplitude = cmath.exp(1j * rng.uniform(0, 2 * math.pi)) * math.sqrt(power)
            sample = [s + amplitude * a for s, a in zip(sample, steering(angle))]
        for i in range(size):
            for j in range(size):
                covariance[i][j] += sample[i] * sample[j].conjugate()

    averaged = [[0j] * size for _ in range(size)]
    for i in range(size):
        for j in range(size):
            flipped = covariance[size - 1 - i][size - 1 - j].conjugate()
            averaged[i][j] = (covariance[i][j] + flipped) / 2

    half = size // 2
    root = 1 / math.sqrt(2)
    unitary = [[0j] * size for _ in range(size)]
    for i in range(half):
        unitary[i][i] = root
        unitary[i][size - 1 - i] = 1j * root
        unitary[size - 1 - i][i] = root
        unitary[size - 1 - i][size - 1 - i] = -1j * root

    product = [[sum(unitary[k][i].conjugate() * averaged[k][l] * unitary[l][j]
                    for k in range(size) for l in range(size))
                for j in range(size)] for i in range(size)]
    trace = sum(product[i][i].real for i in range(size))
    real = [[product[i][j].real / trace for j in range(size)] for i in range(size)]
    for i in range(size):
        for j in range(i + 1, size):
            real[j][i] = real[i][j]
    return real


def snr_case(rng, snr_db):
    power = 10 ** (snr_db / 10)
    return fix_trace(quantize(real_covariance(rng, [power], 64, 1.0)))


# rounding points of the boundary cells

def boundary_inputs(matrix, cell):
    """(v, weight, u, 1/u) that each row of the first A pass brings to one boundary cell."""
    boundaries = [evd_model.Boundary() for _ in range(4)]
    u = [[0] * 4 for _ in range(4)]
    inputs = []
    for row in evd_model.load(matrix):
        v = list(row)
        weight = (evd_model.WEIGHT_ONE, 0)
        for m in range(4):
            if m == cell:
                inputs.append((v[m], weight, boundaries[m].u, boundaries[m].recip))
            p, k, weight = boundaries[m].update(v[m], weight)
            for j in range(m + 1, 4):
                u[m][j], v[j] = evd_model.internal_update(u[m][j], v[j], p, k)
    return inputs


def rounds_from_half(value, shift):
    """True when value / 2^shift is exactly a half above an even integer."""
    return value % (1 << shift) == 1 << (shift - 1) and (value >> shift) % 2 == 0


def rounds_near_half(value, shift):
    """True when value / 2^shift is two LSBs above a half, over an even integer."""
    return value % (1 << shift) == (1 << (shift - 1)) + 2 and (value >> shift) % 2 == 0


def u44_tie(matrix):
    return any(weight[0] and rounds_from_half((u << (22 + weight[1])) + v * v * weight[0], 22 + weight[1])
               for v, weight, u, _ in boundary_inputs(matrix, 3))


def k11_near_tie(matrix):
    return any(rounds_near_half(v * recip[0], 15) for v, _, _, recip in boundary_inputs(matrix, 0))


# directed cases, in pool order

def directed_cases(rng):
    cases = []

    def add(name, matrix, covariance=True):
        cases.append((name, matrix, covariance))

    add("quarter identity", diagonal([0x2000] * 4))
    add("distinct diagonal", diagonal([13107, 9830, 6554, 3277]))
    add("diagonal, one at full scale", diagonal([FULL, 0, 0, 0]))
    add("diagonal, last at full scale", diagonal([0, 0, 0, FULL]))
    add("diagonal, equal pair", diagonal([ONE // 2, ONE // 2, 0, 0]))
    add("rank 1, random", fix_trace(quantize(outer_sum([normalized([rng.gauss(0, 1) for _ in range(4)])], [1.0]))))
    add("rank 1, equal entries", quantize(outer_sum([[0.5] * 4], [1.0])))
    add("rank 1, alternating signs", quantize(outer_sum([[0.5, -0.5, 0.5, -0.5]], [1.0])))
    add("rank 2, single snapshot", fix_trace(quantize(real_covariance(rng, [10.0], 1, 0.1))))
    add("rank 2, random", fix_trace(quantize(with_spectrum(rng, [0.7, 0.3, 0.0, 0.0]))))
    add("zero matrix", diagonal([0] * 4), covariance=False)
    add("repeated eigenvalue pairs", fix_trace(quantize(with_spectrum(rng, [0.3, 0.3, 0.2, 0.2]))))
    add("repeated eigenvalue triple", fix_trace(quantize(with_spectrum(rng, [0.4, 0.2, 0.2, 0.2]))))
    add("one target, 0 dB", snr_case(rng, 0))
    add("one target, 20 dB", snr_case(rng, 20))
    add("one target, 30 dB", snr_case(rng, 30))

    full_positive = [[FULL if i != j else 0x2000 for j in range(4)] for i in range(4)]
    add("unit trace, off-diagonal +1", full_positive, covariance=False)
    full_negative = [[NEGATIVE_FULL if i != j else 0x2000 for j in range(4)] for i in range(4)]
    add("unit trace, off-diagonal -1", full_negative, covariance=False)
    mixed = diagonal([FULL, FULL, NEGATIVE_FULL, 1])
    mixed[0][1] = mixed[1][0] = NEGATIVE_FULL
    mixed[2][3] = mixed[3][2] = FULL
    add("unit trace, entries at +-1", mixed, covariance=False)
    add("all entries +1", [[FULL] * 4 for _ in range(4)], covariance=False)
    add("all entries -1", [[NEGATIVE_FULL] * 4 for _ in range(4)], covariance=False)
    checker = [[FULL if (i + j) % 2 == 0 else NEGATIVE_FULL for j in range(4)] for i in range(4)]
    add("checkerboard at full scale", checker, covariance=False)

    asymmetric = fix_trace(quantize(with_spectrum(rng, [0.4, 0.3, 0.2, 0.1])))
    asymmetric[0][3] += 1500
    asymmetric[2][1] -= 900
    add("asymmetric", asymmetric, covariance=False)
    add("indefinite", fix_trace(quantize(with_spectrum(rng, [0.75, 0.5, -0.25, 0.0]))), covariance=False)

    # Row 4 of this matrix reaches the fourth boundary alone, with weight one, and b44 is an odd
    # multiple of 2^-12, so u44 = b44^2 lies exactly between two Q1.23 codes and must round to even.
    decoupled = [[0x2E00, 0x0B00, -0x0580, 0],
                 [0x0B00, 0x2800, 0x0580, 0],
                 [-0x0580, 0x0580, 0x1F00, 0],
                 [0, 0, 0, 0x0B00]]
    add("last row decoupled, u44 on a tie", decoupled)

    # b21 is chosen so that the product b21 y behind k in the first boundary lies two LSBs
    # above a tie, over an even quotient, so k must round up and not to even.
    near_tie = [[9915, -6658, 1200, -800],
                [-6658, 9000, 900, 500],
                [1200, 900, 7000, -600],
                [-800, 500, -600, 6853]]
    add("first boundary k just above a tie", near_tie)

    # Stop if a change of the model moves either case off its rounding point
    if not u44_tie(decoupled) or not k11_near_tie(near_tie):
        sys.exit("a boundary rounding case no longer reaches its rounding point")

    add("weak target beside a strong one", fix_trace(quantize(with_spectrum(rng, [0.985, 0.010, 0.0025, 0.0025]))))
    exact_rank_2 = [[0x2000, 0x2000, 0, 0],
                    [0x2000, 0x2000, 0, 0],
                    [0, 0, 0x2000, -0x2000],
                    [0, 0, -0x2000, 0x2000]]
    add("rank 2, exact", exact_rank_2)

    # b11 = 96 LSB, so u11 = 72 in Q1.23 has its leading one at bit 6, where the reciprocal
    # square root's even shift reaches 16; no covariance input has a pivot this small
    add("small first pivot", diagonal([-165, 0x4000, 0x2000, 0x2000]), covariance=False)
    return cases


def saturation_cases():
    """Inputs outside the covariance domain that drive the saturation points, from their own file.

    Stop if the model no longer gives a case the points and the first iteration that the file records,
    or an edge case its value beyond the end of its point's format. Returns the cases and the number of
    them that are not edge cases, which come last.
    """
    with open(SATURATION_FILE) as handle:
        entries = json.load(handle)
    cases = []
    for entry in entries:
        stats = evd_model.saturation_points(entry["matrix"], max(COUNTS))
        for count in COUNTS:
            points = sorted({point for iteration, point in stats.hits if iteration < count})
            if points != sorted(entry["points"][str(count)]):
                sys.exit("saturation case '%s' at %d iterations hits %s, the case file says %s"
                         % (entry["name"], count, points, entry["points"][str(count)]))
        first = min((iteration for iteration, _ in stats.hits), default=None)
        if first != entry["first_iteration"]:
            sys.exit("saturation case '%s' first saturates in iteration %s, the case file says %s"
                     % (entry["name"], first, entry["first_iteration"]))
        cases.append((entry["name"], entry["matrix"], False))

    edges = [n for n, entry in enumerate(entries) if "edge" in entry]
    if edges != list(range(len(entries) - len(edges), len(entries))):
        sys.exit("the edge cases must close the case file")
    edge_search.check(entries)
    return cases, len(entries) - len(edges)


def random_cases(rng, count):
    cases = []
    for n in range(count):
        kind = n % 4
        if kind == 0:
            powers = [10 ** (rng.uniform(0, 30) / 10)]
        elif kind == 1:
            powers = [10 ** (rng.uniform(0, 25) / 10) for _ in range(2)]
        elif kind == 2:
            powers = [10 ** (rng.uniform(-5, 20) / 10) for _ in range(3)]
        else:
            powers = []
        snapshots = rng.choice([1, 2, 4, 16, 64])
        matrix = fix_trace(quantize(real_covariance(rng, powers, snapshots, 1.0)))
        cases.append(("random %d" % n, matrix, True))
    return cases


def check_covariance_cases(cases):
    """Count the saturation points that the covariance cases hit, and stop if there is any."""
    covariance = [matrix for _, matrix, is_covariance in cases if is_covariance]
    counts = dict.fromkeys(evd_model.POINTS, 0)
    for matrix in covariance:
        for point in evd_model.saturation_points(matrix, max(COUNTS)).points:
            counts[point] += 1
    print("saturation points over the %d covariance cases at %d iterations:" % (len(covariance), max(COUNTS)))
    for point in evd_model.POINTS:
        print("  %-11s %d" % (point, counts[point]))
    if any(counts.values()):
        sys.exit("a covariance case saturates, and the specification states that none of the bench's random covariances does")


# clear run

# Step kinds and flags, as tb/evd_tb.sv numbers them
POWER_UP = 1
QUIET_CLEAR = 2
WINDOW_CLEAR = 3
TWO_WRITES = 4
RING_RESET = 5
RING_RESET_CLEAR = 6
WRITE_IN_RESET = 7
RESET_CLEAR = 8
RING_RESET_LANDED = 9
ZERO_FIRST = 1
CARRIED = 2
CORE_RESET_KINDS = (WRITE_IN_RESET, RESET_CLEAR)


def clear_plan():
    """Steps of +test=clear as (kind, flags, pre drops, pre flagged, pre clean, window drops, parameter).

    The parameter is the first counter read at 19 ring_clk cycles (quiet clear), the drops taken
    before the write or the ring reset (window, ring reset), the extra ring_clk cycles between two
    writes, the ring_clk edge after the write at which ring_rst_n acts, the ring_clk cycles from
    the write to the release of rst_n, or the ns from the write to rst_n. A ring reset after a
    landed clear runs its window twice, the second time with ring_rst_n.
    """
    steps = [(POWER_UP, 0, 0, 0, 0, 300, 0)]

    # Alternating bits, then DROP_COUNT stopped with a drop in every cycle across the clear
    steps += [(QUIET_CLEAR, ZERO_FIRST, 0x5555, 10, 11, 0, 0),
              (QUIET_CLEAR, ZERO_FIRST, 0xAAAA, 5, 5, 0, 1),
              (QUIET_CLEAR, ZERO_FIRST, 0x0123, 3, 3, 0, 2),
              (WINDOW_CLEAR, ZERO_FIRST, COUNT_STOP + 16, 0, 0, 200, 40)]
    steps += [(WINDOW_CLEAR, ZERO_FIRST, 50, 0, 0, 200, before) for before in range(20, 80, 10)]
    steps += [(TWO_WRITES, ZERO_FIRST, 50, 0, 0, 250, gap) for gap in (0, 2, 3)]

    # Ring reset alone, quiet and with drops, then across a clear
    steps += [(RING_RESET, ZERO_FIRST, 300, 2, 5, 0, 0),
              (RING_RESET, ZERO_FIRST, 300, 0, 0, 200, 50)]
    # The second set starts 30 ns later, which moves the write by half the handshake's rising period
    steps += [(RING_RESET_CLEAR, ZERO_FIRST, drops, 0, 0, 250, edge) for drops in (50, 80) for edge in range(1, 11)]
    steps += [(RING_RESET_LANDED, ZERO_FIRST, 50, 0, 0, 300, edge) for edge in (7, 8)]

    # Writes during rst_n, then the first write after the release
    steps += [(WRITE_IN_RESET, ZERO_FIRST, 100, 1, 1, 300, 0),
              (WRITE_IN_RESET, ZERO_FIRST, 100, 0, 0, 300, 2),
              (WRITE_IN_RESET, ZERO_FIRST, 100, 0, 0, 300, 6),
              (WINDOW_CLEAR, CARRIED, 300, 0, 0, 200, 40)]

    # rst_n while a clear is in flight
    steps += [(RESET_CLEAR, ZERO_FIRST, 100, int(delay < 8), int(delay < 8), 300, delay)
              for delay in range(0, 76, 4)]
    return steps


def clear_step_words(step):
    """The model's counters for one step, each packed as evd_model.pack_counters gives them.

    Events since the zeroing clear stand at their own edges, the pre events first. A core reset
    of the step falls after them, and window drop j (1 to N) at edge base + j. A clear at base + j
    then loses drops 1 to j, drop j at the clear's own edge.
    """
    kind, flags, drops, flagged, clean, window, parameter = step
    events = []
    edge = 1
    for _ in range(drops):
        events.append((edge, "drop"))
        edge += 1
    for _ in range(flagged):
        events += [(edge, "sat"), (edge, "solved")]
        edge += 1
    for _ in range(clean):
        events.append((edge, "solved"))
        edge += 1
    resets = [edge] if kind in CORE_RESET_KINDS else []
    base = edge + 1
    events += [(base + j, "drop") for j in range(1, window + 1)]

    words = [kind, flags, drops, flagged, clean, window, parameter]
    words.append(evd_model.pack_counters(evd_model.counter_values(events, clears=[0], at=0)))
    words.append(evd_model.pack_counters(evd_model.counter_values(events, resets=resets, at=edge - 1)))
    for j in range(window + 1):
        words.append(evd_model.pack_counters(evd_model.counter_values(events, clears=[base + j], resets=resets)))
    words.append(evd_model.pack_counters(evd_model.counter_values(events, resets=resets)))
    return words


# hex files

def write_hex(name, words, description):
    path = os.path.join(OUT_DIR, name)
    with open(path, "w") as handle:
        handle.write("// generated by tests/cases/make_vectors.py, %s\n" % description)
        for word in words:
            handle.write("%016x\n" % word)
    print("wrote %s, %d words" % (os.path.relpath(path, ROOT), len(words)))


def main():
    rng = random.Random(SEED)

    # Saturation cases go last among the directed ones, so that no earlier index moves
    directed = directed_cases(rng)
    first_saturation = len(directed)
    saturation, older = saturation_cases()
    first_edge = first_saturation + older
    directed += saturation
    cases = directed + random_cases(rng, RANDOM_CASES)
    check_covariance_cases(cases)
    if len(cases) > MAX_CASES:
        sys.exit("%d cases do not fit the testbench's tables of %d" % (len(cases), MAX_CASES))
    os.makedirs(OUT_DIR, exist_ok=True)

    # Print the directed cases so that the bench's indices can be read off
    for index, (name, _, _) in enumerate(directed):
        print("case %2d  %s" % (index, name))

    rows = []
    for _, matrix, _ in cases:
        rows.extend(evd_model.pack(row) for row in matrix)
    write_hex("layout.hex", [len(directed), len(cases), first_saturation, first_edge],
              "directed cases, all cases, first saturation case, first edge case")
    write_hex("matrices.hex", rows, "four input rows per case")

    for count in COUNTS:
        words = []
        saturated = 0
        for _, matrix, _ in cases:
            eigenvalues, eigenvectors, flag = evd_model.solve(matrix, count)
            words.append(evd_model.pack(eigenvalues))
            words.extend(evd_model.pack(vector) for vector in eigenvectors)
            words.append(1 if flag else 0)
            saturated += flag
        print("%d iterations: %d of %d solutions saturate" % (count, saturated, len(cases)))
        write_hex("expected_%02d.hex" % count, words,
                  "five beats and the saturation flag per case, %d iterations" % count)

    plan = clear_plan()
    words = [len(plan)]
    for step in plan:
        words += clear_step_words(step)
    write_hex("clear.hex", words, "steps of the clear run and the model's counters")
    print("clear run: %d steps, %d drops, %d solutions" % (
        len(plan), sum(step[2] + step[5] for step in plan if not step[1] & CARRIED),
        sum(step[3] + step[4] for step in plan)))


if __name__ == "__main__":
    main()
