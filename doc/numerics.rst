Numerics
========

The engine runs the QR iteration on a scaled and shifted copy of the input
matrix, B = c A + mu I, with c = 31/32 and mu = 2^-7 (0x0100 in Q1.15).
Each eigenvalue is returned as lambda = (b - mu) / c, where 1/c is taken as
1 + 2^-5 + 2^-10 + 2^-15, which is within 1e-6 of 32/31. The array holds
its state U = D R (u_mm = r_mm^2, u_mj = r_mm r_mj) with eight more
fraction bits than the rest of the datapath.

.. list-table::
   :header-rows: 1

   * - quantity
     - format
   * - A, B_k, Q, V, eigenvalues
     - Q1.15
   * - U, in storage and as a multiply operand
     - Q1.23
   * - k, row weight, f = 1/sqrt(u), 1/u
     - 15-bit mantissa with a shift count
   * - Q-pass divisor f (2 - u f^2)
     - 24-bit mantissa with the shift count of f

The sizes follow from three observations.

* Every element of a covariance matrix of unit trace is at most 1 in
  magnitude, and every iterate B_k has the eigenvalues of B. No element of
  B_k exceeds c + mu = 0.9766 (32000 LSB), which leaves 767 LSB below full
  scale.
* Every eigenvalue of B is at least mu, so r_mm >= mu and u_mm >= mu^2 =
  2^-14. That is 512 LSB of Q1.23 but only 2 LSB of Q1.15, which is why U
  is held wider than the rest.
* The weak target of the study separates from the noise at the ratio of
  the third-largest to the second-largest eigenvalue of B. For eigenvalues
  0.010 and 0.0025 that ratio is (0.0025 c + mu) / (0.010 c + mu) = 0.585
  per iteration, against 0.25 for A itself.

The Q pass divides by exactly u f. With f alone it would divide by 1/f
while the R pass multiplies by u f, and their ratio u f^2, off 1 by the
rounding of f, would scale B by that ratio on every iteration.

Running the study
-----------------

The study script compares the bit-exact model of the engine with a
floating-point QR iteration on the same quantized inputs. Every option
prints its table as it runs and ends with its run time. The times below
were measured on the build machine with the default of 20 trials.

.. list-table::
   :header-rows: 1

   * - command
     - prints
     - time
   * - ``python3 model/study.py --trials 20`` (``make study``)
     - the engine, QR on A and QR on B, every case, N = 8, 16, 32
     - 3.9 s
   * - ``python3 model/study.py --trials 20 --trace``
     - the worst weak-target matrix, one iteration at a time
     - 0.8 s
   * - ``python3 model/study.py --trials 20 --sources``
     - the emulated array with one rounding at a time, in the previous and
       the committed format
     - 4.8 s
   * - ``python3 model/study.py --trials 20 --formats``
     - the emulated array in every candidate format, every case
     - 8.5 s

You can restrict a run to the cases whose name contains a text with
``--case TEXT``, and the emulation to one format with ``--format NAME``
(previous, row-exponent, wide-u or committed). Both can be given more than
once. ``--seed`` and ``--trials`` change the draw.

Cases
-----

Each case draws 20 matrices from seed 1.

* One target at 0, 10, 20 or 30 dB above white noise on four elements,
  after forward-backward averaging and the unitary transform, normalized
  to unit trace.
* Two targets at 20 dB.
* Sample covariances of one and two snapshots (rank 1 and rank 2 before
  the transform).
* The spectrum 0.985, 0.010, 0.0025, 0.0025 on a random basis, which is a
  strong and a weak target at the noise level of the plan.

Every solver gets the input after rounding to Q1.15, and its results are
compared with ``numpy.linalg.eigh`` of that rounded matrix.

Metrics
-------

Each figure is the largest over the 20 matrices of a case, except the
saturation count.

.. list-table::
   :header-rows: 1

   * - column
     - meaning
   * - eigenvalue
     - largest absolute eigenvalue error
   * - weak
     - angle in degrees between the eigenvector of the second-largest
       eigenvalue and the reference one
   * - signal
     - largest principal angle in degrees between the span of the
       eigenvectors of the two largest eigenvalues and the reference span
   * - orthog
     - largest element of abs(V^T V - I)
   * - grouped
     - largest angle in degrees between a reference eigenvector and the span
       of the solver's eigenvectors whose eigenvalues lie within 2e-3 of its
       own, so that repeated noise eigenvalues count as one subspace
   * - sat
     - number of solutions in which the model flagged saturation

The weak and signal columns show "-" for the single-target cases, where
the three noise eigenvalues are equal and the second eigenvector is not
defined.

A format is accepted when it meets two aims.

* In every single-target case the eigenvalue error is at most 5e-4 and the
  grouped angle at most 1 degree, at 8, 16 and 32 iterations.
* In the weak-target case the weak angle is at most 3 degrees at 16
  iterations.

Results
-------

From ``python3 model/study.py --trials 20``, the engine rows:

.. csv-table::
   :header: case, N, eigenvalue, weak, signal, orthog, grouped, sat

   one target 0 dB, 8, 7.64e-05, -, -, 1.2e-03, 0.03, 0
   one target 0 dB, 16, 7.64e-05, -, -, 1.8e-03, 0.03, 0
   one target 0 dB, 32, 7.64e-05, -, -, 2.9e-03, 0.03, 0
   one target 10 dB, 8, 5.40e-05, -, -, 2.8e-03, 0.12, 0
   one target 10 dB, 16, 5.40e-05, -, -, 3.5e-03, 0.12, 0
   one target 10 dB, 32, 5.40e-05, -, -, 4.9e-03, 0.12, 0
   one target 20 dB, 8, 6.38e-05, -, -, 8.2e-03, 0.36, 0
   one target 20 dB, 16, 6.38e-05, -, -, 1.1e-02, 0.36, 0
   one target 20 dB, 32, 6.38e-05, -, -, 2.0e-02, 0.36, 0
   one target 30 dB, 8, 7.94e-05, -, -, 1.1e-02, 0.39, 0
   one target 30 dB, 16, 7.94e-05, -, -, 1.1e-02, 0.40, 0
   one target 30 dB, 32, 7.94e-05, -, -, 1.9e-02, 0.40, 0
   two targets 20 dB, 8, 7.32e-03, 26.13, 0.54, 1.4e-02, 26.13, 0
   two targets 20 dB, 16, 1.76e-02, 28.20, 0.54, 1.5e-02, 28.23, 0
   two targets 20 dB, 32, 3.59e-03, 28.90, 0.53, 1.6e-02, 28.90, 0
   rank 1, 8, 1.06e-03, 7.13, 0.46, 2.0e-02, 7.13, 0
   rank 1, 16, 5.16e-04, 2.43, 0.45, 2.0e-02, 2.43, 0
   rank 1, 32, 5.16e-04, 0.31, 0.46, 2.0e-02, 0.44, 0
   rank 2, 8, 2.33e-02, 21.14, 0.58, 1.2e-02, 21.15, 0
   rank 2, 16, 1.73e-04, 1.18, 0.43, 1.3e-02, 1.18, 0
   rank 2, 32, 2.06e-04, 0.32, 0.43, 2.9e-02, 1.48, 0
   0.985 0.010 0.0025 0.0025, 8, 3.33e-04, 11.53, 11.53, 1.6e-02, 11.53, 0
   0.985 0.010 0.0025 0.0025, 16, 9.52e-05, 1.11, 1.12, 1.9e-02, 1.11, 0
   0.985 0.010 0.0025 0.0025, 32, 9.52e-05, 1.48, 1.48, 2.7e-02, 2.03, 0

Every single-target case meets its aims at 8, 16 and 32 iterations, with
eigenvalue errors up to 7.9e-5 and grouped angles up to 0.40 degrees. The
weak target is 1.11 degrees off at 16 iterations, within its aim of 3. No
solution of any case saturates.

In rank 1 the eigenvalue error stays at 5.2e-4 from 16 iterations on,
while floating point reaches 1.3e-5 at 32. The emulation of the weak-
target case below shows a likely cause when it rounds q alone (an
eigenvalue error of 4.58e-4 at 16 iterations and 9.42e-4 at 32). The
diagonal of Q saturates just below one (1 - 2^-15), and the strong
eigenvalue loses about one LSB per iteration. In the engine the loss stops
after a few iterations, since the figure is the same at 16 and 32. This
case has no aim.

Comparison with floating point
------------------------------

The same command runs two floating-point QR iterations in double
precision with V accumulated. One works on A and shows the algorithm's
own convergence. The other works on B, with the engine's c and mu, and
shows what the shift costs. The difference between QR on B and the engine
is the loss from fixed point.

.. list-table:: grouped angle in degrees at 16 iterations
   :header-rows: 1

   * - case
     - QR on A
     - QR on B
     - engine
   * - one target 0 dB
     - 0.00
     - 0.00
     - 0.03
   * - one target 10 dB
     - 0.00
     - 0.00
     - 0.12
   * - one target 20 dB
     - 0.00
     - 0.00
     - 0.36
   * - one target 30 dB
     - 0.00
     - 0.00
     - 0.40
   * - two targets 20 dB
     - 29.26
     - 28.28
     - 28.23
   * - rank 1
     - 2.33
     - 2.42
     - 2.43
   * - rank 2
     - 1.07
     - 1.18
     - 1.18
   * - 0.985 0.010 0.0025 0.0025
     - 0.00
     - 0.16
     - 1.11

.. list-table:: weak-target case, weak angle in degrees
   :header-rows: 1

   * - N
     - QR on A
     - QR on B
     - engine
   * - 8
     - 0.01
     - 11.46
     - 11.53
   * - 16
     - 0.00
     - 0.16
     - 1.11
   * - 32
     - 0.00
     - 0.00
     - 1.48

On A the weak target converges in 8 iterations. The shift stretches the
iteration count by about log 0.25 / log 0.585 = 2.6, and QR on B is within
0.16 degrees at 16 iterations. At 16 iterations
fixed point adds at most 0.40 degrees to a single target and 0.95 degrees
to the weak target. The orthogonality of V in floating point stays below
1.5e-14 in every case, against 1.9e-2 at 16 iterations in the engine.

The weak target at 32 iterations
--------------------------------

The engine's weak angle is 1.48 degrees at 32 iterations against 1.11 at
16, while QR on B goes to zero. ``python3 model/study.py --trials 20
--trace`` follows the worst matrix (trial 15) and shows why:

.. code-block:: text

     N b(strong) b(weak) b(strong, weak) b(weak, strong)   weak  orthog
     4     31524     572              -1              58   4.82 6.7e-03
     5     31524     573               1             -55   3.08 9.0e-03
     6     31524     573              -1              55   2.15 8.8e-03
     7     31524     573               1             -55   1.52 8.6e-03
    ...
    15     31524     573               1             -55   0.90 8.9e-03
    16     31524     573              -1              55   1.11 9.4e-03
    ...
    31     31524     573               1             -55   1.14 1.6e-02
    32     31524     573              -1              55   1.48 1.7e-02

From iteration 5 on, these elements repeat with a period of two
iterations. The R pass computes both triangles of R Q, and they are
rounded separately. The element in the strong target's row and the weak
target's column is the weak pivot times the rotation, 573 x 55 / 31524 =
0.9997 LSB, which rounds to one LSB instead of decaying. On the next
iteration that element is multiplied by the strong pivot over the weak one
and comes back as 55 LSB in the mirror element. Each Q pass therefore
turns V by about 55/31524 rad (0.1 degrees), one way and then back, and
the pairs do not cancel exactly. The weak angle grows from 1.10 degrees at
10 iterations to 1.48 at 32, and it is lower at odd counts (1.14 at 31).
In the emulation the errors from the rounding of B and of x in the Q pass
grow in the same way (next section).

Where the errors come from
--------------------------

``python3 model/study.py --trials 20 --sources`` runs a floating-point
emulation of the array on the weak-target case and rounds one quantity at
a time, as the engine does. The emulation follows the squared-Givens A
pass, the Q and R passes and the accumulation of V. Its reciprocals and
square roots are exact, and are rounded to the mantissa width only when f,
k or weight is chosen. The quantities are:

.. list-table::
   :header-rows: 1

   * - name
     - rounding
   * - B
     - B_k to Q1.15, on load and after every R pass
   * - vector
     - the row vector leaving each array row, to Q1.15
   * - p
     - the product w v of the boundary cell, to Q1.15
   * - U
     - U to the format's fraction bits (Q1.15 or Q1.23)
   * - k, weight, f
     - to a 15-bit mantissa
   * - r
     - r_mj = u_mj f_m in the Q pass, to Q1.15
   * - x
     - the partial row of the Q pass, to Q1.15
   * - q
     - the elements of Q, to Q1.15 with saturation below one
   * - V
     - the elements of V, to Q1.15

The single-rounding figures do not add up to the row with every rounding,
and you should read them as a ranking of the sources.

Orthogonality of V
~~~~~~~~~~~~~~~~~~

The previous format loaded B = A/2 + 2^-4 I and held U in Q1.15. Its V
lost orthogonality by about 6e-3 per iteration.

.. list-table:: orthog, weak-target case
   :header-rows: 1

   * - rounding
     - previous, 16
     - previous, 32
     - committed, 16
     - committed, 32
   * - none
     - 2.9e-15
     - 4.4e-15
     - 9.1e-15
     - 9.2e-15
   * - B
     - 2.4e-15
     - 7.5e-15
     - 7.9e-15
     - 1.8e-14
   * - vector
     - 5.8e-03
     - 1.1e-02
     - 3.7e-02
     - 7.6e-02
   * - p
     - 1.6e-03
     - 2.9e-03
     - 1.6e-02
     - 3.5e-02
   * - U
     - 8.5e-02
     - 1.7e-01
     - 1.3e-02
     - 2.7e-02
   * - k
     - 8.6e-05
     - 8.2e-05
     - 6.8e-04
     - 6.8e-04
   * - weight
     - 1.5e-04
     - 2.4e-04
     - 1.0e-04
     - 1.2e-04
   * - f
     - 2.3e-04
     - 2.8e-04
     - 8.0e-04
     - 1.7e-03
   * - r
     - 1.9e-03
     - 2.6e-03
     - 1.9e-02
     - 4.0e-02
   * - x
     - 7.3e-03
     - 9.3e-03
     - 1.7e-02
     - 4.5e-02
   * - q
     - 8.4e-04
     - 1.8e-03
     - 2.0e-03
     - 3.0e-03
   * - V
     - 2.1e-04
     - 3.8e-04
     - 2.2e-04
     - 3.9e-04
   * - all
     - 9.3e-02
     - 2.0e-01
     - 1.5e-02
     - 2.4e-02

In the previous format the storage of U alone gives 8.5e-2 of the 9.3e-2
seen with every rounding. Holding U in Q1.23 brings that share to 1.3e-2
and the whole emulation to 1.5e-2 at 16 iterations, close to the engine's
1.9e-2. The rounding of V itself contributes about 2e-4.

The weak target
~~~~~~~~~~~~~~~

``python3 model/study.py --trials 20 --sources --format wide-u`` runs the
same emulation for the load A/2 + 2^-8 I with U in Q1.23, for comparison
with the committed load. The rows for k, weight, f and V equal the row
without rounding to within 0.02 degrees and are left out.

.. list-table:: weak angle in degrees, weak-target case
   :header-rows: 1

   * - rounding
     - committed, 16
     - committed, 32
     - A/2 + 2^-8 I, 16
     - A/2 + 2^-8 I, 32
   * - none
     - 0.16
     - 0.00
     - 0.14
     - 0.00
   * - B
     - 1.20
     - 3.45
     - 2.28
     - 6.66
   * - vector
     - 0.27
     - 0.84
     - 0.76
     - 1.81
   * - p
     - 0.16
     - 0.23
     - 0.30
     - 0.33
   * - U
     - 0.21
     - 0.30
     - 0.35
     - 1.32
   * - r
     - 0.63
     - 0.97
     - 1.35
     - 1.67
   * - x
     - 1.16
     - 3.18
     - 2.17
     - 5.46
   * - q
     - 0.20
     - 0.08
     - 0.13
     - 0.05
   * - all
     - 0.80
     - 1.62
     - 2.09
     - 6.17

The storage of B and the partial rows of the Q pass are the largest
sources, and both grow from 16 to 32 iterations, as the limit cycle does.
Loading 31/32 A instead of A/2 doubles the resolution of B for the same
word, and it halves both sources.

The formats that were tried
---------------------------

Three formats were tried after the previous one, in this order.
``python3 model/study.py --trials 20 --formats`` emulates each of them
with every rounding on, and also runs the bit-exact model with the load
A/2 + 2^-8 I in place of its own (row "engine wide-u").

.. list-table::
   :header-rows: 1

   * - name
     - load
     - U
     - other
   * - previous
     - A/2 + 2^-4 I
     - Q1.15
     - Q pass divides by 1/f
   * - row-exponent
     - A/2 + 2^-4 I, then 2^-8 I after iteration 0
     - Q1.15
     - rows entering array row m scaled by 2^e_m from the column maxima of
       B_k, U row m held scaled by 4^e_m, Q pass divides by 1/f
   * - wide-u
     - A/2 + 2^-8 I
     - Q1.23
     - Q pass divides by u f
   * - committed
     - 31/32 A + 2^-7 I
     - Q1.23
     - Q pass divides by u f

.. list-table:: worst angles in degrees from ``--formats``
   :header-rows: 1

   * - row
     - single target, 16
     - single target, 32
     - weak, 16
     - weak, 32
   * - previous
     - 0.38
     - 0.62
     - 51.34
     - 40.73
   * - row-exponent
     - 18.23
     - 19.91
     - 7.79
     - 9.58
   * - wide-u
     - 0.57
     - 0.57
     - 2.09
     - 6.17
   * - engine wide-u
     - 0.79
     - 0.80
     - 3.79
     - 10.73
   * - committed
     - 0.35
     - 0.35
     - 0.80
     - 1.62
   * - engine
     - 0.40
     - 0.40
     - 1.11
     - 1.48

The single-target columns give the grouped angle over the four
single-target cases, and the weak columns the weak angle of the
weak-target case. Every row except "engine" and "engine wide-u"
is the emulation.

The row exponents were rejected because in the emulation a single target
at 30 dB comes out up to 18 degrees off. ``python3 model/study.py --trials
20 --sources --format row-exponent --case one`` puts nearly all of it on
the storage of U, with 19.30 degrees at 30 dB and 2.51 at 10 dB from that
rounding alone. A row with a large pivot holds its off-diagonal elements
only to 2^-16 absolute in 16 bits, and against the small pivots of the
rows below (a condition number of up to 0.5 / 2^-8 = 128) that is too
coarse. The block exponent cannot help a row whose own pivot is large.

The wide U removes that error (0.79 degrees in the bit-exact model), but
the weak target misses its aim in the bit-exact model with 3.79 degrees at
16 iterations, and reaches 10.73 at 32. The emulation of the same format
gives 2.09 and 6.17, so it understates this format's error. The committed
format meets every aim in the bit-exact model, and in this table its
emulation agrees with the engine to within 0.31 degrees.

Limitations
-----------

Two targets of equal power have nearly equal eigenvalues, and no count in
the range 8 to 32 separates their eigenvectors, in floating point as well
(28 to 29 degrees in all three solvers). The engine finds their common
subspace to within 0.54 degrees.

The weak target's angle rises slowly beyond 16 iterations because of the
limit cycle above, and stays below its aim at 32. The emulation has no seed
tables or Newton steps, so its figures rank sources and formats and do not
replace the bit-exact model. Only the seed 1 draws with 20 trials
were run for this document.
