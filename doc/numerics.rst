Numerics
========

The engine runs the QR iteration on a scaled and shifted copy of the input
matrix, B = c A + mu I, with c = 31/32 and mu = 2^-7 (0x0100 in Q1.15).
Each eigenvalue is returned as lambda = (b - mu) / c, where 1/c is taken as
1 + 2^-5 + 2^-10 + 2^-15 + 2^-20. That constant is 32/31 x 2^-25 short of
32/31, and it rounds every output code correctly. The fraction of the
exact quotient (b - mu) 32/31 is a multiple of 1/31, so it lies at least
1/62 LSB from a rounding boundary, and the short constant moves it by at
most 1e-3 LSB. The array holds its state U = D R (u_mm = r_mm^2, u_mj =
r_mm r_mj) with eight more fraction bits than the 16-bit words, and it
holds Q and V in Q2.14.

.. list-table::
   :header-rows: 1

   * - quantity
     - format
   * - A, B_k, eigenvalues, eigenvectors at the output
     - Q1.15
   * - Q, V
     - Q2.14
   * - U, in storage and as a multiply operand
     - Q1.23
   * - k, row weight, f = 1/sqrt(u), 1/u
     - 15-bit mantissa with a shift count
   * - Q-pass divisor f (2 - u f^2)
     - 24-bit mantissa with the shift count of f

The sizes follow from four observations.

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
* A diagonal or converged input gives q_mm = 1 on every iteration, and V
  starts from the first Q, so Q and V must hold one. Q1.15 saturates it
  to 1 - 2^-15 (design review, row 15). In Q2.14 one is exact, and the
  eigenvectors leave the engine in Q1.15, where one becomes 0x7FFF.

The Q pass divides by exactly u f. With f alone it would divide by 1/f
while the R pass multiplies by u f, and their ratio u f^2, off 1 by the
rounding of f, would scale B by that ratio on every iteration.

Running the study
-----------------

The study script compares the bit-exact model of the engine with a
floating-point QR iteration on the same quantized inputs. Every option
prints its table as it runs and ends with its run time. The times below
were measured in one run on the build machine while other jobs shared it,
with the default of 20 trials except where the command says otherwise.

.. list-table::
   :header-rows: 1

   * - command
     - prints
     - time
   * - ``python3 model/study.py --trials 20`` (``make study``)
     - the engine, QR on A and QR on B, every case, N = 8, 16, 32
     - 2.8 s
   * - ``python3 model/study.py --trials 20 --trace``
     - the worst weak-target matrix, one iteration at a time
     - 0.3 s
   * - ``python3 model/study.py --trials 20 --sources``
     - the emulated array with one rounding at a time, in the previous and
       the committed format
     - 2.7 s
   * - ``python3 model/study.py --trials 20 --formats``
     - the emulated array in every candidate format, every case
     - 8.0 s
   * - ``python3 model/study.py --diagonal --trials 300``
     - the engine and the emulation on random diagonal inputs, errors in
       LSB
     - 8.3 s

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

   one target 0 dB, 8, 1.07e-04, -, -, 1.1e-03, 0.03, 0
   one target 0 dB, 16, 1.07e-04, -, -, 3.1e-03, 0.03, 0
   one target 0 dB, 32, 1.07e-04, -, -, 7.1e-03, 0.06, 0
   one target 10 dB, 8, 1.01e-04, -, -, 3.2e-03, 0.09, 0
   one target 10 dB, 16, 1.01e-04, -, -, 4.4e-03, 0.09, 0
   one target 10 dB, 32, 1.01e-04, -, -, 7.0e-03, 0.09, 0
   one target 20 dB, 8, 8.46e-05, -, -, 9.9e-03, 0.36, 0
   one target 20 dB, 16, 8.46e-05, -, -, 1.5e-02, 0.36, 0
   one target 20 dB, 32, 8.46e-05, -, -, 2.4e-02, 0.37, 0
   one target 30 dB, 8, 1.06e-04, -, -, 1.4e-02, 0.32, 0
   one target 30 dB, 16, 1.06e-04, -, -, 2.2e-02, 0.32, 0
   one target 30 dB, 32, 1.06e-04, -, -, 3.8e-02, 0.33, 0
   two targets 20 dB, 8, 7.29e-03, 26.11, 0.43, 1.4e-02, 26.12, 0
   two targets 20 dB, 16, 1.76e-02, 28.16, 0.43, 2.0e-02, 28.19, 0
   two targets 20 dB, 32, 3.41e-03, 28.34, 0.43, 3.2e-02, 28.34, 0
   rank 1, 8, 1.06e-03, 7.14, 0.50, 1.9e-02, 7.14, 0
   rank 1, 16, 1.41e-04, 2.46, 0.51, 1.9e-02, 2.47, 0
   rank 1, 32, 1.41e-04, 0.40, 0.51, 1.7e-02, 0.44, 0
   rank 2, 8, 2.33e-02, 21.14, 0.57, 1.1e-02, 21.15, 0
   rank 2, 16, 9.65e-05, 1.18, 0.32, 1.2e-02, 1.18, 0
   rank 2, 32, 9.65e-05, 0.26, 0.31, 1.9e-02, 0.97, 0
   0.985 0.010 0.0025 0.0025, 8, 2.94e-04, 11.45, 11.45, 2.0e-02, 11.45, 0
   0.985 0.010 0.0025 0.0025, 16, 1.08e-04, 1.03, 1.03, 2.3e-02, 1.03, 0
   0.985 0.010 0.0025 0.0025, 32, 1.08e-04, 1.30, 1.32, 3.0e-02, 1.53, 0

Every single-target case meets its aims at 8, 16 and 32 iterations, with
eigenvalue errors up to 1.07e-4 and grouped angles up to 0.37 degrees. The
weak target is 1.03 degrees off at 16 iterations, within its aim of 3. No
solution of any case saturates.

In rank 1 the eigenvalue error stays at 1.41e-4 (4.6 LSB) from 16
iterations on, while floating point reaches 1.3e-5 at 32. This case has no
aim. ``python3 model/study.py --trials 20 --sources --case "rank 1"
--format committed`` spreads the error over several roundings. At 32
iterations the emulation gives 1.3e-5 without rounding, 4.9e-5 to 6.1e-5
when it rounds q, B or x alone, and 1.63e-4 with every rounding.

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
     - 0.09
   * - one target 20 dB
     - 0.00
     - 0.00
     - 0.36
   * - one target 30 dB
     - 0.00
     - 0.00
     - 0.32
   * - two targets 20 dB
     - 29.26
     - 28.28
     - 28.19
   * - rank 1
     - 2.33
     - 2.42
     - 2.47
   * - rank 2
     - 1.07
     - 1.18
     - 1.18
   * - 0.985 0.010 0.0025 0.0025
     - 0.00
     - 0.16
     - 1.03

.. list-table:: weak-target case, weak angle in degrees
   :header-rows: 1

   * - N
     - QR on A
     - QR on B
     - engine
   * - 8
     - 0.01
     - 11.46
     - 11.45
   * - 16
     - 0.00
     - 0.16
     - 1.03
   * - 32
     - 0.00
     - 0.00
     - 1.30

On A the weak target converges in 8 iterations. The shift stretches the
iteration count by about log 0.25 / log 0.585 = 2.6, and QR on B is within
0.16 degrees at 16 iterations. At 16 iterations fixed point adds at most
0.36 degrees to a single target and 0.87 degrees to the weak target. The
orthogonality of V in floating point stays below 1.5e-14 in every case,
against 2.3e-2 at 16 iterations in the engine.

The weak target at 32 iterations
--------------------------------

The engine's weak angle is 1.30 degrees at 32 iterations against 1.03 at
16, while QR on B goes to zero. ``python3 model/study.py --trials 20
--trace`` follows the worst matrix (trial 16). It names the strong (s),
weak (w) and noise (n) rows from B_32, taking the noise row that is most
coupled to the other two, and prints B as the next iteration reads it, in
LSB of Q1.15, and two elements of Q in LSB of Q2.14:

.. code-block:: text

      N   b(s)  b(w)  b(n)  b(s,n)  b(n,s)  b(w,n)  b(n,w)  q(w,n)  q(n,w)   weak  orthog
      4  31526   567   334       2    -189      11       8    -540     527   8.89 5.0e-03
      5  31526   571   334      -2     189       5       7    -245     231   5.07 5.7e-03
      6  31526   572   334       2    -189       4       2    -196     201   3.07 4.1e-03
      7  31526   572   334      -2     189       1       3     -49      57   1.65 4.4e-03
      8  31526   572   334       2    -189       2      -1     -98      86   1.02 3.7e-03
     ...
     13  31526   572   334      -2     189      -1       3      49     -57   0.14 2.8e-03
     14  31526   572   334       2    -189       2      -2     -98      86   0.43 2.8e-03
     15  31526   572   334      -2     189      -1       3      49     -57   0.17 3.0e-03
     16  31526   572   334       2    -189       2      -2     -98      86   0.52 3.6e-03
     ...
     31  31526   572   334      -2     189      -1       3      49     -57   0.98 1.4e-02
     32  31526   572   334       2    -189       2      -2     -98      86   1.30 1.5e-02

From iteration 10 on, every element repeats with a period of two
iterations. The R pass computes both triangles of R Q and rounds them
separately, and the next iteration reads R Q by columns. Take a row with
pivot b_1 above a row with a smaller pivot b_2, and rho = b_2 / b_1. The
symmetric part of their pair (b(1,2), b(2,1)) decays by rho per iteration,
as in floating point, but a pair of the form (-rho e, e) only changes
sign. In floating point B stays symmetric and that form never arises. Here
the separate roundings start it, and nothing damps it. The strong row
carries the pair (2, -189), where rho = 334/31526, and the weak row
carries pairs of 1 to 3 LSB.

The Q pass divides the elements of the noise row by the noise pivot of 334
LSB, so one LSB of B becomes about 49 LSB of q (0.17 degrees). The weak
row's rotations alternate between -98 and 49 in q(w,n) and between 86 and
-57 in q(n,w). The two halves of each period differ, so V turns by about
0.1 degree every two iterations. The weak angle is lowest at 13 iterations
(0.14 degrees) and rises to 1.30 at 32, lower at odd counts (0.98 at 31),
while orthog grows from 2.8e-3 to 1.5e-2. Before Q was held in Q2.14 the
same cycle ran on the pair between the strong and the weak row. In the
emulation the errors from the rounding of B and of x in the Q pass grow in
the same way (next section).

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
     - the elements of Q, to Q2.14 in the committed format and to Q1.15,
       saturating below one, in the others
   * - V
     - the elements of V, in the format of q, and the eigenvectors at the
       output to Q1.15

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
     - 2.9e-03
     - 2.9e-03
   * - V
     - 2.1e-04
     - 3.8e-04
     - 3.6e-04
     - 1.2e-03
   * - all
     - 9.3e-02
     - 2.0e-01
     - 1.5e-02
     - 2.7e-02

In the previous format the storage of U alone gives 8.5e-2 of the 9.3e-2
seen with every rounding. Holding U in Q1.23 brings that share to 1.3e-2
and the whole emulation to 1.5e-2 at 16 iterations, against the engine's
2.3e-2. The rounding of V itself contributes 3.6e-4 at 16 iterations and
1.2e-3 at 32 in Q2.14, against 2.1e-4 and 3.8e-4 in Q1.15.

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
     - 0.12
     - 0.13
     - 0.05
   * - all
     - 0.96
     - 1.80
     - 2.09
     - 6.17

The storage of B and the partial rows of the Q pass are the largest
sources, and both grow from 16 to 32 iterations, as the limit cycle does.
Loading 31/32 A instead of A/2 doubles the resolution of B for the same
word, and it halves both sources.

The formats that were tried
---------------------------

Three formats were tried after the previous one, in this order, all with
Q and V in Q1.15. The design review of the committed format then showed
that q could not hold one (design review, row 15), and Q and V were moved
to Q2.14 after the three attempts. The committed format below includes
that change, and the other formats keep Q1.15 as they were tried.
``python3 model/study.py --trials 20 --formats`` emulates each of them
with every rounding on. It also runs the bit-exact model with the load
A/2 + 2^-8 I in place of its own (row "engine wide-u"), which holds Q and
V in Q2.14 like the rest of the current model.

.. list-table::
   :header-rows: 1

   * - name
     - load
     - U
     - Q and V
     - other
   * - previous
     - A/2 + 2^-4 I
     - Q1.15
     - Q1.15
     - Q pass divides by 1/f
   * - row-exponent
     - A/2 + 2^-4 I, then 2^-8 I after iteration 0
     - Q1.15
     - Q1.15
     - rows entering array row m scaled by 2^e_m from the column maxima of
       B_k, U row m held scaled by 4^e_m, Q pass divides by 1/f
   * - wide-u
     - A/2 + 2^-8 I
     - Q1.23
     - Q1.15
     - Q pass divides by u f
   * - committed
     - 31/32 A + 2^-7 I
     - Q1.23
     - Q2.14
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
     - 0.60
     - 0.61
     - 2.38
     - 8.91
   * - committed
     - 0.29
     - 0.29
     - 0.96
     - 1.80
   * - engine
     - 0.36
     - 0.37
     - 1.03
     - 1.30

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

The wide U removes that error. When it was tried, with Q and V still in
Q1.15, the bit-exact model missed the weak target's aim with 3.79 degrees
at 16 iterations and reached 10.73 at 32, while the emulation of the
format gives 2.09 and 6.17 and so understates its error. The current model
with this load gives 2.38 and 8.91. With Q in Q2.14 it would meet the aim
at 16 iterations, but its angle grows with N far more than that of the
committed load. The committed format meets every aim in the bit-exact
model, and in this table its emulation agrees with the engine to within
0.50 degrees.

Diagonal inputs
---------------

A diagonal input is already converged, so every Q should be the identity
and every eigenvalue should come back unchanged. ``python3 model/study.py
--diagonal --trials 300`` draws 300 diagonal matrices of unit trace from
seed 1. It runs the engine, the emulation of the committed format with
every rounding, and the same emulation with Q and V in Q1.15. The errors
are in LSB of Q1.15. The length column gives the largest error in the
length of an eigenvector, and the cross column the largest element off its
axis.

.. list-table:: diagonal inputs, worst of 300, in LSB
   :header-rows: 1

   * - solver
     - eigenvalue, 16
     - eigenvalue, 32
     - length, 16
     - length, 32
     - cross
   * - engine
     - 1.0
     - 1.0
     - 96
     - 192
     - 0
   * - emulation, committed
     - 0.5
     - 0.5
     - 160
     - 320
     - 0
   * - emulation, Q and V in Q1.15
     - 16.5
     - 33.0
     - 144
     - 288
     - 0

The engine returns every eigenvalue within 1 LSB at 16 and 32 iterations.
With Q in Q1.15, q_mm saturates below one, and the worst eigenvalue loses
one LSB per iteration (33.0 LSB at 32).

The eigenvectors stay on their axes, but their lengths drift. The Q pass
gives q_mm = b_mm / (u_mm f_m), and u_mm and f_m are rounded, so q_mm can
settle a few LSB of Q2.14 away from one. V is scaled by it on every
iteration, while the R pass forms b_mm again as f_m u_mm q_mm and leaves
the eigenvalue in place. A small pivot suffers most, because its u_mm has
few significant bits. In the worst case an eigenvalue of 141 LSB (b_mm =
393 LSB, so u_mm is about 1200 LSB of Q1.23) gives q_mm = 16381, which is
1 - 3 x 2^-14, and its eigenvector comes out 192 LSB short at 32
iterations. The same scaling is one reason why the orthog column grows
with N in every case, as the U row of the orthogonality table does. The
angles in this document are taken on normalized vectors and do not include
it.

Limitations
-----------

Two targets of equal power have nearly equal eigenvalues, and no count in
the range 8 to 32 separates their eigenvectors, in floating point as well
(28 to 29 degrees in all three solvers). The engine finds their common
subspace to within 0.43 degrees.

The weak target's angle rises slowly beyond 16 iterations because of the
limit cycle above, and stays below its aim at 32. The emulation has no seed
tables or Newton steps, so its figures rank sources and formats and do not
replace the bit-exact model. Only the seed 1 draws were run for this
document, with 20 trials for each case and 300 diagonal matrices.
