#!/usr/bin/env python3
"""Saturation edge cases for the EVD engine."""

import argparse
import json
import math
import multiprocessing
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import evd_model  # noqa: E402

CASE_FILE = os.path.join(ROOT, "tests", "cases", "saturation_cases.json")
COUNTS = (8, 16, 32)
SEED = 20262
JOBS = 6
ATTEMPTS = 200000
CONSTRUCTED_TRIES = 40

# Offsets in LSB above the high end and below the low end of a point's format
OFFSETS = {"high": ("0.2", "0.5", "0.7"), "low": ("0.3", "0.5", "0.7")}
TOLERANCE = 0.02
ARRAY_POINTS = ("boundary.k", "boundary.u", "boundary.q", "internal.v", "internal.u", "internal.r", "internal.x")
RESCALE_POINTS = ("column.s", "column.b", "vector.v")

DIAGONAL_HIGH = 31999
DIAGONAL_LOW = -31488
OFF_HIGH = 31743
OFF_LOW = -31744


# values at the points

def offset(event, end):
    """The value's distance beyond the end, in LSB, as a float."""
    _, _, numerator, shift, low, high = event
    value = numerator / 2.0 ** shift
    return value - high if end == "high" else low - value


def exact_half(event, end):
    _, _, numerator, shift, low, high = event
    if shift <= 0:
        return False
    distance = numerator - (high << shift) if end == "high" else (low << shift) - numerator
    return distance == 1 << (shift - 1)


def places(event, end, target):
    if target == "0.5":
        return exact_half(event, end)
    return abs(offset(event, end) - float(target)) <= TOLERANCE


def flags(end, target):
    """True when the value, rounded half to even, lies outside the format."""
    if end == "high":
        return target != "0.2"
    return target == "0.7"


def events(matrix, iterations):
    return evd_model.saturation_points(matrix, iterations, record=True).values


def first_place(matrix, point, end, target, iterations):
    for event in events(matrix, iterations):
        if event[1] == point and places(event, end, target):
            return event
    return None


def load_inverse(b, diagonal):
    """An input a with load(a) = b for one element, or None."""
    shift = evd_model.MU if diagonal else 0
    guess = round((b - shift) * 32 / 31)
    for a in (guess - 1, guess, guess + 1):
        if -32768 <= a <= 32767 and evd_model.round_shift(31 * a, 5) + shift == b:
            return a
    return None


def inputs(b):
    """The symmetric 16-bit input whose loaded matrix is b, or None."""
    a = [[0] * 4 for _ in range(4)]
    for i in range(4):
        for j in range(i, 4):
            value = load_inverse(b[i][j], i == j)
            if value is None:
                return None
            a[i][j] = a[j][i] = value
    return a


def symmetric(entries):
    """A 4x4 matrix from its upper triangle, given row by row."""
    b = [[0] * 4 for _ in range(4)]
    n = 0
    for i in range(4):
        for j in range(i, 4):
            b[i][j] = b[j][i] = entries[n]
            n += 1
    return b


def score(matrix, point):
    """Hits other than the point's own, per count, so that cases with few other points win."""
    stats = evd_model.saturation_points(matrix, max(COUNTS))
    return (len({p for i, p in stats.hits if i < 8 and p != point}),
            len({p for i, p in stats.hits if p != point}),
            len(stats.hits))


# constructions in iteration 0

def boundary_k(rng, end, target):
    """Rows 1 and 2 set a small u11, row 3 brings b31 = v so that K = v / u11 meets an end.

    b22 and b23 cancel u12 and u13 so that row 3's own v' stays in range.
    """
    for _ in range(ATTEMPTS):
        b11 = rng.randint(20, 127) * rng.choice((1, -1))
        b21 = rng.randint(20, 127) * rng.choice((1, -1))
        u11 = evd_model.round_shift(b11 * b11, 7)
        u11 = evd_model.round_shift((u11 << 7) + b21 * b21, 7)
        y, e = evd_model.reciprocal(u11)
        limit = 1 << (31 - e)
        goal = limit - 1 + float(target) if end == "high" else -limit - float(target)
        v = int(round(goal * 32768 / y))
        candidates = [v + d for d in range(-2, 3) if OFF_LOW <= v + d <= OFF_HIGH]
        for v in candidates:
            beyond = v * y - ((limit - 1) << 15) if end == "high" else (-limit << 15) - v * y
            if target == "0.5" and beyond != 1 << 14:
                continue
            if abs(beyond / 32768.0 - float(target)) > TOLERANCE:
                continue
            b22 = -b11
            b23 = -round(b11 * v / b21)
            if not OFF_LOW <= b23 <= OFF_HIGH:
                continue
            b = symmetric([b11, b21, v, 0,
                           b22, b23, 0,
                           rng.randint(-2000, 2000), rng.randint(-2000, 2000),
                           rng.randint(-2000, 2000)])
            a = inputs(b)
            if a:
                return a


def boundary_u(rng, end, target):
    """u11 = round(b11^2 / 128) + round(b21^2 / 128) + b31^2 / 128 just above 2^23 - 1."""
    residue = {"0.2": 25, "0.5": 64, "0.7": 89}[target]
    for _ in range(ATTEMPTS):
        b31 = rng.randint(1, 8000)
        if b31 * b31 % 128 != residue:
            continue
        b21 = rng.randint(7000, 20000)
        rest = (1 << 23) - 1 - (b31 * b31 >> 7) - evd_model.round_shift(b21 * b21, 7)
        root = int(math.isqrt(max(rest, 0) * 128))
        for b11 in range(root - 2, root + 3):
            if b11 <= DIAGONAL_HIGH and evd_model.round_shift(b11 * b11, 7) == rest:
                b = symmetric([b11, b21, b31, 0,
                               rng.randint(-3000, 3000), rng.randint(-3000, 3000), 0,
                               rng.randint(-3000, 3000), 0, rng.randint(-3000, 3000)])
                a = inputs(b)
                if a:
                    return a


def internal_v(rng, end, target):
    """Row 2 in cell (0, 1): v' = b22 - K u12 / 2^23, with K from a small b11."""
    for _ in range(ATTEMPTS):
        b11 = rng.randint(1, 400) * rng.choice((1, -1))
        b21 = rng.randint(-8000, 8000)
        u11 = evd_model.round_shift(b11 * b11, 7)
        y, e = evd_model.reciprocal(u11)
        k, k_hit = evd_model.k_operand((evd_model.round_shift(b21 * y, 15), e))
        if k_hit:
            continue
        u12 = evd_model.round_shift(b11 * b21, 7)
        product = k * u12
        goal = 32767 + float(target) if end == "high" else -32768 - float(target)
        b22 = round(goal + product / 2.0 ** 23)
        value = b22 - product / 2.0 ** 23
        if not DIAGONAL_LOW <= b22 <= DIAGONAL_HIGH:
            continue
        if target == "0.5" and product % (1 << 23) != 1 << 22:
            continue
        if abs(value - goal) > TOLERANCE:
            continue
        b = symmetric([b11, b21, 0, 0,
                       b22, rng.randint(-3000, 3000), rng.randint(-3000, 3000),
                       rng.randint(-3000, 3000), rng.randint(-3000, 3000), rng.randint(-3000, 3000)])
        a = inputs(b)
        if a:
            return a


def internal_u(rng, end, target):
    """Row 2 in cell (0, 1): u12' = round(b11 b21 / 128) + b21 b22 / 128 just beyond an end."""
    residue = {"0.2": 26, "0.3": 38, "0.5": 64, "0.7": 90}[target]
    sign = 1 if end == "high" else -1
    for _ in range(ATTEMPTS):
        b21 = sign * rng.randint(18000, 23000)
        b22 = rng.randint(20000, DIAGONAL_HIGH)
        product = b21 * b22
        if end == "high" and product % 128 != residue:
            continue
        if end == "low" and (-product) % 128 != residue:
            continue
        goal = (1 << 23) - 1 if end == "high" else -(1 << 23) - 1
        need = goal - (product >> 7)
        b11 = round(need * 128 / b21)
        for candidate in (b11 - 1, b11, b11 + 1):
            if 0 < candidate <= DIAGONAL_HIGH and evd_model.round_shift(candidate * b21, 7) == need:
                b = symmetric([candidate, b21, 0, 0,
                               b22, rng.randint(-2000, 2000), rng.randint(-2000, 2000),
                               rng.randint(-2000, 2000), rng.randint(-2000, 2000), rng.randint(-2000, 2000)])
                a = inputs(b)
                if a:
                    return a


def internal_r(rng, end, target):
    """r = u12 f in cell (0, 1). Column 1 sets f, b22 brings u12 near its goal and b42, under a
    small b41, trims it to the last LSB."""
    sign = 1 if end == "high" else -1
    for _ in range(ATTEMPTS):
        column = [rng.randint(6000, DIAGONAL_HIGH), sign * rng.randint(8000, 22000), rng.randint(-8000, 8000),
                  rng.choice((1, 2, 3, -1, -2, -3))]
        u11 = 0
        for value in column:
            u11 = evd_model.round_shift((u11 << 7) + value * value, 7)
        if u11 >= 1 << 23:
            continue
        y, e = evd_model.rsqrt(u11)
        shift = 23 - e
        goal = 32767 + float(target) if end == "high" else -32768 - float(target)
        nearest = round(goal * 2 ** shift / y)
        best = None
        for candidate in (nearest - 1, nearest, nearest + 1):
            beyond = candidate * y - (32767 << shift) if end == "high" else (-32768 << shift) - candidate * y
            if target == "0.5":
                if beyond == 1 << (shift - 1):
                    best = candidate
            elif abs(beyond / 2.0 ** shift - float(target)) <= TOLERANCE:
                best = candidate
        if best is None or abs(best) >= 1 << 23:
            continue
        b32 = rng.randint(-8000, 8000)
        first = evd_model.round_shift(column[0] * column[1], 7) + evd_model.round_shift(column[2] * b32, 7)
        b22 = round((best - first) * 128 / column[1])
        if not DIAGONAL_LOW <= b22 <= DIAGONAL_HIGH:
            continue
        partial = first + evd_model.round_shift(column[1] * b22, 7)
        b42 = round((best - partial) * 128 / column[3])
        for candidate in range(b42 - 200, b42 + 201):
            if OFF_LOW <= candidate <= OFF_HIGH and \
                    partial + evd_model.round_shift(column[3] * candidate, 7) == best:
                b = symmetric([column[0], column[1], column[2], column[3],
                               b22, b32, candidate,
                               rng.randint(-8000, 8000), rng.randint(-8000, 8000), rng.randint(-8000, 8000)])
                a = inputs(b)
                if a:
                    return a
                break


CONSTRUCTIONS = {
    "boundary.k": boundary_k,
    "boundary.u": boundary_u,
    "internal.v": internal_v,
    "internal.u": internal_u,
    "internal.r": internal_r,
}


# refinement from a start matrix

def distance(matrix, point, end, target, iterations):
    best = None
    for event in events(matrix, iterations):
        if event[1] != point:
            continue
        if target == "0.5" and exact_half(event, end):
            return 0.0
        gap = abs(offset(event, end) - float(target))
        if target == "0.5":
            gap += 1e-9
        if best is None or gap < best:
            best = gap
    return best if best is not None else float("inf")


def refine(rng, start, point, end, target, iterations, steps):
    matrix = [list(row) for row in start]
    gap = distance(matrix, point, end, target, iterations)
    for _ in range(steps):
        if gap == 0.0 or (target != "0.5" and gap <= TOLERANCE):
            return matrix
        trial = [list(row) for row in matrix]
        for _ in range(rng.choice((1, 1, 2))):
            i, j = rng.randrange(4), rng.randrange(4)
            size = 1 << rng.randrange(0, 12 if gap > 4 else 6)
            value = max(-32768, min(32767, trial[i][j] + rng.choice((size, -size))))
            trial[i][j] = trial[j][i] = value
        trial_gap = distance(trial, point, end, target, iterations)
        if trial_gap <= gap:
            matrix, gap = trial, trial_gap
    return matrix if gap == 0.0 or (target != "0.5" and gap <= TOLERANCE) else None


# one target

def search(job):
    point, end, target, starts, tries, steps = job
    rng = random.Random("%d %s %s %s %d" % (SEED, point, end, target, steps))
    found = []
    construction = CONSTRUCTIONS.get(point)
    if construction is not None:
        for _ in range(CONSTRUCTED_TRIES):
            matrix = construction(rng, end, target)
            if matrix and first_place(matrix, point, end, target, 1):
                found.append(matrix)
    if not found:
        for _ in range(tries):
            start = rng.choice(starts)
            iterations = 8 if point in RESCALE_POINTS else 2
            matrix = refine(rng, start, point, end, target, iterations, steps)
            if matrix is not None:
                found.append(matrix)
    if not found:
        return point, end, target, None
    best = min(found, key=lambda matrix: score(matrix, point))
    return point, end, target, best


def record(name, matrix, edge):
    stats = evd_model.saturation_points(matrix, max(COUNTS))
    points = {str(count): sorted({p for i, p in stats.hits if i < count}) for count in COUNTS}
    first = min((i for i, _ in stats.hits), default=None)
    return {"name": name, "matrix": matrix, "first_iteration": first, "points": points, "edge": edge}


def edge_of(matrix, point, end, target):
    event = first_place(matrix, point, end, target, max(COUNTS))
    return {"point": point, "end": end, "offset": target, "iteration": event[0],
            "value": "%d / 2^%d" % (event[2], event[3])}


def name_of(point, end, target, flagged):
    side = "above its high end" if end == "high" else "below its low end"
    outcome = "saturates" if flagged else "rounds to the end, no saturation"
    return "%s %s LSB %s, %s" % (point, target, side, outcome)


def check(entries):
    """Stop unless every edge case still places its value where the file says."""
    count = 0
    for entry in entries:
        edge = entry.get("edge")
        if edge is None:
            continue
        event = first_place(entry["matrix"], edge["point"], edge["end"], edge["offset"], max(COUNTS))
        if event is None or event[0] != edge["iteration"]:
            sys.exit("edge case '%s' no longer places %s %s %s" % (entry["name"], edge["point"], edge["end"],
                                                                 edge["offset"]))
        count += 1
    print("%d edge cases place their values" % count)


def run_jobs(jobs, found, processes):
    with multiprocessing.Pool(processes) as pool:
        for point, end, target, matrix in pool.imap_unordered(search, jobs):
            found[(point, end, target)] = matrix
            if matrix is None:
                print("%-10s %-4s %s  not found" % (point, end, target), flush=True)
            else:
                edge = edge_of(matrix, point, end, target)
                print("%-10s %-4s %s  found in iteration %d, %d other points at 8 iterations"
                      % (point, end, target, edge["iteration"], score(matrix, point)[0]), flush=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", action="store_true")
    parser.add_argument("--tries", type=int, default=6)
    parser.add_argument("--jobs", type=int, default=JOBS)
    arguments = parser.parse_args()

    with open(CASE_FILE) as handle:
        entries = json.load(handle)
    if arguments.check:
        check(entries)
        return

    kept = [entry for entry in entries if "edge" not in entry]
    starts = {point: [entry["matrix"] for entry in kept if point in entry["points"]["8"]]
              for point in ARRAY_POINTS + RESCALE_POINTS}
    jobs = [(point, end, target, starts[point] or [entry["matrix"] for entry in kept], arguments.tries, 3000)
            for point in ARRAY_POINTS + RESCALE_POINTS
            for end in ("high", "low")
            if not (point == "boundary.u" and end == "low")
            for target in OFFSETS[end]]
    print("%d targets, %d jobs at a time" % (len(jobs), arguments.jobs))
    found = {}
    run_jobs(jobs, found, arguments.jobs)

    # Start the targets still open from every case so far, with longer walks
    everything = [entry["matrix"] for entry in kept] + [matrix for matrix in found.values() if matrix]
    retry = [(point, end, target, everything, 2 * arguments.tries, 8000)
             for point, end, target, _, _, _ in jobs if found[(point, end, target)] is None]
    print("second pass over %d open targets" % len(retry))
    run_jobs(retry, found, arguments.jobs)

    added = []
    for point, end, target, _, _, _ in jobs:
        matrix = found[(point, end, target)]
        if matrix is None:
            continue
        edge = edge_of(matrix, point, end, target)
        added.append(record(name_of(point, end, target, flags(end, target)), matrix, edge))

    with open(CASE_FILE, "w") as handle:
        handle.write("[\n")
        handle.write(",\n".join("  " + json.dumps(entry) for entry in kept + added))
        handle.write("\n]\n")
    print("wrote %d cases, %d of them edge cases" % (len(kept) + len(added), len(added)))
    check(kept + added)


if __name__ == "__main__":
    main()
