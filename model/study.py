"""Accuracy of the fixed-point engine against a floating-point reference."""

import argparse
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import evd_model  # noqa: E402

SCALE = 32768.0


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


def evaluate(matrix, iterations):
    quantized = to_q15(matrix)
    exact = np.array(quantized) / SCALE
    reference_values, reference_vectors = np.linalg.eigh(exact)
    eigenvalues, eigenvectors, saturated = evd_model.solve(quantized, iterations)
    values = np.array(eigenvalues) / SCALE
    vectors = np.array(eigenvectors, dtype=float).T / SCALE
    order = np.argsort(values)
    values = values[order]
    vectors = vectors[:, order]
    value_error = np.max(np.abs(values - reference_values))
    tolerance = 2e-3
    vector_error = subspace_error_deg(reference_vectors, reference_values, vectors, values, tolerance)
    orthogonality = np.max(np.abs(vectors.T @ vectors - np.eye(4)))
    return value_error, vector_error, orthogonality, saturated


def cases(rng, trials):
    for snr in (0, 10, 20, 30):
        yield f"one target {snr} dB", [target_covariance(rng, snr) for _ in range(trials)]
    yield "two targets 20 dB", [target_covariance(rng, 20, targets=2) for _ in range(trials)]
    yield "rank 1", [snapshot_covariance(rng, 1) for _ in range(trials)]
    yield "rank 2", [snapshot_covariance(rng, 2) for _ in range(trials)]
    weak = [0.985, 0.010, 0.0025, 0.0025]
    yield "0.985 0.010 0.0025 0.0025", [spectrum_matrix(rng, weak) for _ in range(trials)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--trials", type=int, default=20)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = np.random.default_rng(args.seed)
    print(f"{'case':28s} {'N':>3s} {'eigenvalue':>11s} {'vector deg':>11s} {'orthog':>8s} {'sat':>4s}")
    for name, matrices in cases(rng, args.trials):
        for iterations in (8, 16, 32):
            results = [evaluate(matrix, iterations) for matrix in matrices]
            value_error = max(r[0] for r in results)
            vector_error = max(r[1] for r in results)
            orthogonality = max(r[2] for r in results)
            saturated = sum(1 for r in results if r[3])
            print(f"{name:28s} {iterations:3d} {value_error:11.2e} {vector_error:11.2f} "
                  f"{orthogonality:8.1e} {saturated:4d}", flush=True)


if __name__ == "__main__":
    main()
