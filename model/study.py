"""Accuracy of the number formats."""

import argparse
import math
import sys
import time
from dataclasses import dataclass, replace
from pathlib import Path
from unittest import mock

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import evd_model  # noqa: E402

SCALE = 32768.0
ITERATIONS = (8, 16, 32)
GROUP_TOLERANCE = 2e-3


# test matrices

def to_q15(matrix):
    return [[int(np.clip(np.round(value * SCALE), -32768, 32767)) for value in row] for row in matrix]


def unitary_real(covariance):
    """Forward-backward average and the unitary transform to a real matrix."""
    size = covariance.shape[0]
    exchange = np.fliplr(np.eye(size))
    averaged = (covariance + exchange @ covariance.conj() @ exchange) / 2
    half = np.sqrt(0.5)
    transform = half * np.array([[1, 0, 0, 1j], [0, 1, 1j, 0], [0, 1, -1j, 0], [1, 0, 0, -1j]])
    real = (transform.conj().T @ averaged @ transform).real
    return (real + real.T) / 2


def target_covariance(rng, snr_db, targets=1):
    size = 4
    covariance = np.eye(size, dtype=complex)
    for _ in range(targets):
        angle = rng.uniform(-np.pi / 2, np.pi / 2)
        steering = np.exp(1j * np.pi * np.sin(angle) * np.arange(size))
        covariance = covariance + 10 ** (snr_db / 10) * np.outer(steering, steering.conj())
    real = unitary_real(covariance)
    return real / np.trace(real)


def snapshot_covariance(rng, snapshots):
    """Rank-deficient sample covariance from a few snapshots."""
    data = rng.normal(size=(4, snapshots)) + 1j * rng.normal(size=(4, snapshots))
    real = unitary_real(data @ data.conj().T)
    return real / np.trace(real)


def spectrum_matrix(rng, values):
    basis, _ = np.linalg.qr(rng.normal(size=(4, 4)))
    return basis @ np.diag(values) @ basis.T


WEAK_CASE = "0.985 0.010 0.0025 0.0025"


def cases(rng, trials):
    for snr in (0, 10, 20, 30):
        yield f"one target {snr} dB", [target_covariance(rng, snr) for _ in range(trials)]
    yield "two targets 20 dB", [target_covariance(rng, 20, targets=2) for _ in range(trials)]
    yield "rank 1", [snapshot_covariance(rng, 1) for _ in range(trials)]
    yield "rank 2", [snapshot_covariance(rng, 2) for _ in range(trials)]
    weak = [0.985, 0.010, 0.0025, 0.0025]
    yield WEAK_CASE, [spectrum_matrix(rng, weak) for _ in range(trials)]


# metrics

def angle_deg(reference, vector):
    cosine = abs(reference @ vector) / np.linalg.norm(vector)
    return np.degrees(np.arccos(min(cosine, 1.0)))


def principal_angle_deg(reference, vectors):
    basis, _ = np.linalg.qr(vectors)
    cosines = np.linalg.svd(reference.T @ basis, compute_uv=False)
    return np.degrees(np.arccos(min(cosines.min(), 1.0)))


def subspace_error_deg(reference_vectors, reference_values, vectors, values, tolerance):
    """Largest angle between each reference eigenvector and the model's subspace of equal eigenvalues."""
    worst = 0.0
    for index in range(4):
        close = [k for k in range(4) if abs(values[k] - reference_values[index]) <= tolerance]
        if not close:
            close = [int(np.argmin(np.abs(values - reference_values[index])))]
        basis, _ = np.linalg.qr(vectors[:, close])
        projection = np.linalg.norm(basis.T @ reference_vectors[:, index])
        worst = max(worst, np.degrees(np.arccos(np.clip(projection, -1.0, 1.0))))
    return worst


def measure(reference, values, vectors, single_target):
    """Errors of one solution against numpy's eigh; the weak and signal angles are None for one target."""
    reference_values, reference_vectors = reference
    order = np.argsort(values)
    values = values[order]
    vectors = vectors[:, order]
    value_error = np.max(np.abs(values - reference_values))
    if single_target:
        weak = signal = None
    else:
        weak = angle_deg(reference_vectors[:, 2], vectors[:, 2])
        signal = principal_angle_deg(reference_vectors[:, 2:], vectors[:, 2:])
    orthogonality = np.max(np.abs(vectors.T @ vectors - np.eye(4)))
    grouped = subspace_error_deg(reference_vectors, reference_values, vectors, values, GROUP_TOLERANCE)
    return value_error, weak, signal, orthogonality, grouped


# solvers

def engine(quantized, iterations):
    """The bit-exact model at each iteration count: {N: (values, vectors, saturated)}."""
    results = {}
    for count in iterations:
        eigenvalues, eigenvectors, saturated = evd_model.solve(quantized, count)
        values = np.array(eigenvalues) / SCALE
        vectors = np.array(eigenvectors, dtype=float).T / SCALE
        results[count] = values, vectors, saturated
    return results


def load_half(matrix):
    """B = A/2 + 2^-8 I, the load of the wide-u format."""
    return [[evd_model.sat16(evd_model.round_shift(matrix[i][j], 1) + (0x0080 if i == j else 0))
             for j in range(4)] for i in range(4)]


def unload_half(value):
    return evd_model.sat16(2 * (value - 0x0080))


def engine_half_load(quantized, iterations):
    """The bit-exact model with the wide-u load in place of its own."""
    with mock.patch.object(evd_model, "load", load_half), mock.patch.object(evd_model, "unload", unload_half):
        return engine(quantized, iterations)


def float_qr(matrix, iterations, gain=1.0, shift=0.0):
    """QR iteration in double precision on gain A + shift I, with V accumulated."""
    current = gain * matrix + shift * np.eye(4)
    accumulated = np.eye(4)
    results = {}
    for count in range(1, max(iterations) + 1):
        q, r = np.linalg.qr(current)
        signs = np.where(np.diag(r) < 0, -1.0, 1.0)
        q = q * signs
        r = signs[:, None] * r
        current = r @ q
        accumulated = accumulated @ q
        if count in iterations:
            results[count] = (np.diag(current) - shift) / gain, accumulated.copy(), None
    return results


# floating-point emulation of the array

@dataclass
class Format:
    label: str
    gain: float
    shift: float
    u_fraction: int
    exact_q_divide: bool
    first_shift: float = None
    row_exponents: bool = False
    qv_fraction: int = 15

    @property
    def qv_limit(self):
        return 2.0 ** (15 - self.qv_fraction)


FORMATS = {
    "previous": Format("A/2 + 2^-4 I, U Q1.15", 0.5, 2 ** -4, 15, False),
    "row-exponent": Format("A/2 + 2^-8 I, U Q1.15, row exponents", 0.5, 2 ** -8, 15, False,
                           first_shift=2 ** -4, row_exponents=True),
    "wide-u": Format("A/2 + 2^-8 I, U Q1.23", 0.5, 2 ** -8, 23, True),
    "committed": Format("31/32 A + 2^-7 I, U Q1.23, Q and V Q2.14", 31 / 32, 2 ** -7, 23, True,
                        qv_fraction=14),
}

ROUNDINGS = ("B", "vector", "p", "U", "k", "weight", "f", "r", "x", "q", "V")


class Rounding:
    """Rounds the named quantities as the engine does and leaves the others exact."""

    def __init__(self, names):
        self.names = set(names)

    def fixed(self, value, name, fraction=15, limit=1.0):
        if name not in self.names:
            return value
        step = 2.0 ** -fraction
        return min(max(round(value / step) * step, -limit), limit - step)

    def mantissa(self, value, name):
        if name not in self.names or value == 0:
            return value
        fraction, exponent = math.frexp(value)
        return math.ldexp(round(fraction * 2 ** 15), exponent - 15)


def row_exponent(column_peak):
    """Left shift that brings a column peak into [0.25, 0.5), at most 7."""
    return min(max(14 - int(column_peak * SCALE).bit_length(), 0), 7)


def emulate(matrix, iterations, form, names):
    """Squared-Givens QR iteration in floating point with only the named roundings."""
    rounding = Rounding(names)
    fixed = rounding.fixed
    mantissa = rounding.mantissa
    shift = form.first_shift if form.first_shift is not None else form.shift
    b = [[fixed(form.gain * matrix[i][j] + (shift if i == j else 0.0), "B") for j in range(4)]
         for i in range(4)]
    exponents = [0] * 4
    accumulated = None
    results = {}

    for count in range(1, max(iterations) + 1):
        scales = [2.0 ** e for e in exponents]
        steps = [2.0 ** (exponents[m + 1] - exponents[m]) for m in range(3)] + [1.0]

        # build U in the A pass
        u = [[0.0] * 4 for _ in range(4)]
        for row in b:
            vector = [value * scales[0] for value in row]
            weight = 1.0
            for m in range(4):
                old = u[m][m]
                new = fixed(old + weight * vector[m] ** 2, "U", form.u_fraction)
                p = fixed(weight * vector[m], "p")
                k = mantissa(vector[m] / old, "k") if old > 0 else 0.0
                for j in range(m + 1, 4):
                    element = u[m][j]
                    u[m][j] = fixed(element + p * vector[j], "U", form.u_fraction)
                    vector[j] = fixed((vector[j] - k * element) * steps[m], "vector")
                weight = mantissa(weight * old / new, "weight") if old > 0 and new > 0 else 0.0
                u[m][m] = new

        # form the rescale factors
        f = [mantissa(1 / math.sqrt(u[m][m]), "f") if u[m][m] > 0 else 0.0 for m in range(4)]
        if form.exact_q_divide:
            divide = [1 / (u[m][m] * f[m]) if f[m] > 0 else 0.0 for m in range(4)]
        else:
            divide = f

        # solve q R = b in the Q pass
        q = [[0.0] * 4 for _ in range(4)]
        for i, row in enumerate(b):
            x = [value * scales[0] for value in row]
            for m in range(4):
                q[i][m] = fixed(x[m] * divide[m], "q", form.qv_fraction, form.qv_limit)
                for j in range(m + 1, 4):
                    r = fixed(u[m][j] * f[m], "r")
                    x[j] = fixed((x[j] - q[i][m] * r) * steps[m], "x")

        # form R Q in the R pass, stored transposed as the engine does
        b = [[fixed(f[m] * sum(u[m][l] * q[l][j] for l in range(m, 4)) / scales[m], "B")
              for m in range(4)] for j in range(4)]

        # accumulate the eigenvectors
        if accumulated is None:
            accumulated = [list(row) for row in q]
        else:
            accumulated = [[fixed(sum(accumulated[i][l] * q[l][j] for l in range(4)), "V",
                                  form.qv_fraction, form.qv_limit)
                            for j in range(4)] for i in range(4)]

        # lower the shift after the first iteration
        if form.first_shift is not None and count == 1:
            for m in range(4):
                b[m][m] = fixed(b[m][m] - (form.first_shift - form.shift), "B")
            shift = form.shift

        if form.row_exponents:
            exponents = [row_exponent(max(abs(b[i][j]) for i in range(4) for j in range(m, 4)))
                         for m in range(4)]

        # send V out in Q1.15, which saturates a Q2.14 one just below one
        if count in iterations:
            values = (np.array([b[m][m] for m in range(4)]) - shift) / form.gain
            vectors = [[fixed(value, "V") for value in row] for row in accumulated]
            results[count] = values, np.array(vectors), None
    return results


# tables

def cell(value, width, form):
    if value is None:
        return f"{'-':>{width}s}"
    return f"{value:{width}{form}}"


HEADER = (f"{'eigenvalue':>10s} {'weak':>6s} {'signal':>6s} {'orthog':>7s} "
          f"{'grouped':>7s} {'sat':>3s}")


def summary(rows):
    """Max of every metric over the trials, and the count of saturated solutions."""
    columns = list(zip(*[row[0] for row in rows]))
    worst = [None if column[0] is None else max(column) for column in columns]
    flags = [row[1] for row in rows]
    saturated = None if flags[0] is None else sum(1 for flag in flags if flag)
    return (f"{cell(worst[0], 10, '.2e')} {cell(worst[1], 6, '.2f')} {cell(worst[2], 6, '.2f')} "
            f"{cell(worst[3], 7, '.1e')} {cell(worst[4], 7, '.2f')} {cell(saturated, 3, 'd')}")


def run(case_matrices, single_target, solver, iterations):
    """Solve every matrix of a case; returns {N: summary line}."""
    per_count = {count: [] for count in iterations}
    for matrix in case_matrices:
        quantized = to_q15(matrix)
        exact = np.array(quantized) / SCALE
        reference = np.linalg.eigh(exact)
        for count, (values, vectors, saturated) in solver(quantized, exact, iterations).items():
            per_count[count].append((measure(reference, values, vectors, single_target), saturated))
    return {count: summary(rows) for count, rows in per_count.items()}


def engine_solver(quantized, exact, iterations):
    return engine(quantized, iterations)


def engine_half_load_solver(quantized, exact, iterations):
    return engine_half_load(quantized, iterations)


def float_solver(gain, shift):
    return lambda quantized, exact, iterations: float_qr(exact, iterations, gain, shift)


def emulation_solver(form, names):
    return lambda quantized, exact, iterations: emulate(exact, iterations, form, names)


def selected_cases(args):
    rng = np.random.default_rng(args.seed)
    for name, matrices in cases(rng, args.trials):
        if not args.case or any(text in name for text in args.case):
            yield name, matrices, name.startswith("one target")


def main_table(args):
    committed = FORMATS["committed"]
    solvers = [("engine", engine_solver),
               ("float QR on A", float_solver(1.0, 0.0)),
               ("float QR on B", float_solver(committed.gain, committed.shift))]
    print(f"{'case':26s} {'N':>3s} {'solver':14s} {HEADER}")
    for name, matrices, single_target in selected_cases(args):
        lines = {label: run(matrices, single_target, solver, ITERATIONS) for label, solver in solvers}
        for count in ITERATIONS:
            for label, _ in solvers:
                print(f"{name:26s} {count:3d} {label:14s} {lines[label][count]}", flush=True)


def sources_table(args):
    formats = args.format or ["previous", "committed"]
    configurations = [("none", ())] + [(name, (name,)) for name in ROUNDINGS] + [("all", ROUNDINGS)]
    iterations = (16, 32)
    print(f"{'format':13s} {'case':26s} {'rounding':8s} {'N':>3s} {HEADER}")
    for name, matrices, single_target in selected_cases(args):
        for key in formats:
            for label, names in configurations:
                lines = run(matrices, single_target, emulation_solver(FORMATS[key], names), iterations)
                for count in iterations:
                    print(f"{key:13s} {name:26s} {label:8s} {count:3d} {lines[count]}", flush=True)


def formats_table(args):
    formats = args.format or list(FORMATS)
    iterations = (16, 32)
    for key in formats:
        print(f"{key}: {FORMATS[key].label}")
    print(f"{'case':26s} {'N':>3s} {'format':13s} {HEADER}")
    for name, matrices, single_target in selected_cases(args):
        lines = {"engine": run(matrices, single_target, engine_solver, iterations),
                 "engine wide-u": run(matrices, single_target, engine_half_load_solver, iterations)}
        for key in formats:
            lines[key] = run(matrices, single_target, emulation_solver(FORMATS[key], ROUNDINGS), iterations)
        for count in iterations:
            for label, line in lines.items():
                print(f"{name:26s} {count:3d} {label:13s} {line[count]}", flush=True)


def diagonal_table(args):
    """Worst errors in LSB over random unit-trace diagonal inputs, whose eigenvectors are the unit vectors."""
    rng = np.random.default_rng(args.seed)
    matrices = []
    for _ in range(args.trials):
        values = rng.uniform(size=4)
        matrices.append(np.diag(values / values.sum()))
    committed = FORMATS["committed"]
    solvers = [("engine", engine_solver),
               ("committed", emulation_solver(committed, ROUNDINGS)),
               ("Q, V Q1.15", emulation_solver(replace(committed, qv_fraction=15), ROUNDINGS))]
    iterations = (16, 32)
    print(f"{args.trials} diagonal matrices of unit trace, seed {args.seed}, errors in LSB of Q1.15")
    print(f"{'solver':13s} {'N':>3s} {'eigenvalue':>10s} {'length':>6s} {'cross':>5s} {'sat':>3s}")
    longest = None
    for label, solver in solvers:
        worst = {count: [0.0, 0.0, 0.0, 0] for count in iterations}
        for matrix in matrices:
            quantized = to_q15(matrix)
            exact = np.array(quantized) / SCALE
            axes = np.argsort(np.diag(exact))
            for count, (values, vectors, saturated) in solver(quantized, exact, iterations).items():
                ranked = np.argsort(values)
                errors = worst[count]
                errors[0] = max(errors[0], np.max(np.abs(values[ranked] - np.diag(exact)[axes])) * SCALE)
                for column, axis in zip(ranked, axes):
                    vector = np.abs(vectors[:, column])
                    length_error = abs(vector[axis] - 1) * SCALE
                    errors[1] = max(errors[1], length_error)
                    errors[2] = max(errors[2], np.max(np.delete(vector, axis)) * SCALE)
                    last = label == "engine" and count == iterations[-1]
                    if last and (longest is None or length_error > longest[0]):
                        longest = length_error, axis, quantized
                errors[3] += 1 if saturated else 0
        for count in iterations:
            value_error, length_error, cross, saturated = worst[count]
            flags = str(saturated) if label == "engine" else "-"
            print(f"{label:13s} {count:3d} {value_error:10.1f} {length_error:6.1f} {cross:5.1f} {flags:>3s}",
                  flush=True)

    # show the diagonal of Q for the engine's worst eigenvector length
    length_error, axis, quantized = longest
    trace = []
    evd_model.solve(quantized, iterations[-1], trace)
    diagonal = [quantized[m][m] for m in range(4)]
    q_diagonal = [trace[-1]["q"][m][m] for m in range(4)]
    print(f"engine, longest miss at N = {iterations[-1]}: input diagonal {diagonal}, "
          f"q diagonal {q_diagonal} in Q2.14, row {axis}")


def trace_table(args):
    """Follow the weak-target matrix with the worst angle at 32 iterations, one iteration at a time."""
    name, matrices, single_target = next(selected_cases(args))
    worst = None
    for trial, matrix in enumerate(matrices):
        quantized = to_q15(matrix)
        reference = np.linalg.eigh(np.array(quantized) / SCALE)
        values, vectors, _ = engine(quantized, (32,))[32]
        angle = measure(reference, values, vectors, single_target)[1]
        if worst is None or angle > worst[0]:
            worst = angle, trial, quantized, reference
    angle, trial, quantized, reference = worst
    print(f"{name}, trial {trial}")

    # run one iteration past 32 so that the trace holds B_32
    trace = []
    evd_model.solve(quantized, 33, trace)

    # name the rows from B_32 and follow the noise row most coupled to the targets
    last = trace[32]["a"]
    strong, weak, *noise = sorted(range(4), key=lambda m: -last[m][m])
    coupling = [sum(abs(trace[k]["a"][i][n]) + abs(trace[k]["a"][n][i])
                    for k in (31, 32) for i in (strong, weak)) for n in noise]
    other = noise[int(np.argmax(coupling))]
    print(f"strong row {strong}, weak row {weak}, noise row {other}; B in LSB of Q1.15, Q in LSB of Q2.14")

    pairs = [(strong, other), (other, strong), (weak, other), (other, weak)]
    labels = ["s,n", "n,s", "w,n", "n,w"]
    print(f"{'N':>3s} {'b(s)':>6s} {'b(w)':>5s} {'b(n)':>5s} "
          + " ".join(f"{'b(' + label + ')':>7s}" for label in labels) + " "
          + " ".join(f"{'q(' + label + ')':>7s}" for label in labels[2:])
          + f" {'weak':>6s} {'orthog':>7s}")
    for count in range(1, 33):
        b = trace[count]["a"]
        q = trace[count - 1]["q"]
        values, vectors, _ = engine(quantized, (count,))[count]
        _, angle, _, orthogonality, _ = measure(reference, values, vectors, single_target)
        print(f"{count:3d} {b[strong][strong]:6d} {b[weak][weak]:5d} {b[other][other]:5d} "
              + " ".join(f"{b[i][j]:7d}" for i, j in pairs) + " "
              + " ".join(f"{q[i][j]:7d}" for i, j in pairs[2:])
              + f" {angle:6.2f} {orthogonality:7.1e}", flush=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--trials", type=int, default=20)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--sources", action="store_true",
                        help="emulate the array with one rounding at a time")
    parser.add_argument("--formats", action="store_true",
                        help="emulate the array in each candidate format")
    parser.add_argument("--trace", action="store_true",
                        help="follow the worst weak-target matrix through the iterations")
    parser.add_argument("--diagonal", action="store_true",
                        help="errors in LSB on random diagonal inputs of unit trace")
    parser.add_argument("--format", action="append", choices=list(FORMATS),
                        help="format for --sources or --formats (repeatable)")
    parser.add_argument("--case", action="append",
                        help="run only the cases whose name contains this text (repeatable)")
    args = parser.parse_args()
    if (args.sources or args.trace) and not args.case:
        args.case = [WEAK_CASE]

    start = time.monotonic()
    if args.sources:
        sources_table(args)
    elif args.trace:
        trace_table(args)
    elif args.formats:
        formats_table(args)
    elif args.diagonal:
        diagonal_table(args)
    else:
        main_table(args)
    print(f"done in {time.monotonic() - start:.1f} s")


if __name__ == "__main__":
    main()
