Numerics
========

The formats of the specification were chosen with the model study in
``model/study.py``, which runs the bit-exact model and a floating-point
eigensolver (``numpy.linalg.eigh``) on the same quantized inputs. You can
repeat it with ``python3 model/study.py --trials 20``, which takes a few
seconds.

Cases
-----

Each case draws 20 matrices with seed 1:

* one target at 0, 10, 20 and 30 dB above white noise, four elements, after
  forward-backward averaging and the unitary transform, normalized to unit
  trace;
* two targets at 20 dB;
* sample covariances of one and two snapshots (rank 1 and rank 2 before the
  transform);
* the spectrum 0.985, 0.010, 0.0025, 0.0025 on a random basis, a strong and
  a weak target at the noise level of the plan.

The eigenvalue error is the largest absolute difference from the
floating-point eigenvalues. The eigenvector error is the largest angle
between a floating-point eigenvector and the model's eigenvectors of the
same eigenvalue (within 2e-3, so that repeated noise eigenvalues count as
one subspace). Orthogonality is the largest element of V^T V - I.

Results
-------

From ``python3 model/study.py --trials 20`` on the model as committed
with this document:

.. list-table::
   :header-rows: 1

   * - case
     - N
     - eigenvalue
     - eigenvector (deg)
     - orthogonality
   * - one target 0 dB
     - 16
     - 2.3e-4
     - 0.21
     - 1.2e-2
   * - one target 10 dB
     - 16
     - 4.2e-4
     - 0.25
     - 3.7e-2
   * - one target 20 dB
     - 16
     - 2.2e-4
     - 0.35
     - 2.1e-2
   * - one target 30 dB
     - 16
     - 3.1e-4
     - 0.38
     - 4.5e-2
   * - one target 30 dB
     - 32
     - 3.1e-4
     - 0.61
     - 8.7e-2
   * - two targets 20 dB
     - 16
     - 8.1e-3
     - 25.2
     - 5.3e-2
   * - rank 1
     - 16
     - 6.7e-4
     - 3.6
     - 3.2e-2
   * - rank 2
     - 16
     - 1.9e-3
     - 14.9
     - 3.3e-2
   * - rank 2
     - 32
     - 1.9e-3
     - 4.2
     - 7.4e-2
   * - 0.985 0.010 0.0025 0.0025
     - 16
     - 5.0e-3
     - 73.5
     - 9.3e-2
   * - 0.985 0.010 0.0025 0.0025
     - 32
     - 5.0e-3
     - 40.8
     - 1.9e-1

Every single-target case meets 5e-4 in the eigenvalues and 1 degree in the
eigenvectors at 8, 16 and 32 iterations, and no case saturates except one
matrix of the last case. The other cases are limited by the convergence of
the unshifted QR iteration. Two targets of equal power have nearly equal
eigenvalues, which no number of iterations in this range separates, in
floating point as well. The last case converges in floating point on A
but not on the shifted B = A/2 + mu I, because the shift moves the ratio of
its second and third eigenvalues from 0.25 to 0.944. This is an open fault
of the format (design review, row 12).

The orthogonality of V degrades by about 3e-3 for every iteration, from
the rounding of Q in each Q pass. Eigenvectors at 32 iterations are
therefore a little worse than at 16.
