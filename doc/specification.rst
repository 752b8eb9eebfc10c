EVD engine specification
========================

The engine computes the eigenvalues and eigenvectors of real symmetric 4x4
covariance matrices by the QR iteration, with each QR decomposition done by
squared Givens rotations (SGR) in a triangular systolic array, as in "An
Architecture for Solving the Eigenvalue Problem on Embedded FPGAs" (Burger
et al.), sections 3 and 4. It is one flat ASAP7 block, ``evd``, clocked at
1.0 GHz. What is seen at the ports and registers is in the interface
description. This document defines the arithmetic, the schedule and the
memories. The reference model (``model/evd_model.py``) computes every result
that is defined here, bit for bit.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - unit
     - instance
     - contents
   * - input buffer
     - ``u_ibuf``
     - two ``fakeram_256x64`` banks, head and frame registers, framing
       check, bank swap
   * - scheduler and skew
     - ``u_sched``
     - frame timer, slot table, admission, iteration counters, buffer
       reads, input conversion, row skew registers
   * - triangular array
     - ``u_array``
     - boundary cells ``u_bc1`` to ``u_bc4``, internal cells ``u_ic12`` to
       ``u_ic34``
   * - deskew and rescale
     - ``u_rescale``
     - reciprocal square root, factor registers, column multipliers,
       deskew, eigenvector accumulation, the R, Q and V buffers (three
       ``fakeregfile_64x64``), solution read-out
   * - output unit
     - ``u_obuf``
     - solution formatter, two ``fakeram_256x64`` banks, output stream
   * - ring node
     - ``u_ring``
     - ring protocol, registers, counters, clock-domain crossings

Every SRAM, clock gate and synchronizer stands behind a wrapper
(``evd_sram_sp``, ``evd_rf_1r1w``, ``evd_clock_gate``, ``evd_sync``).

The iteration
-------------

Each matrix A_0 is loaded as B_0 = c A_0 + mu I with c = 31/32 and
mu = 2^-7. The shift keeps every diagonal element of R at least mu for a
rank-deficient input, and c keeps the eigenvalues of B below c + mu, so
below full scale, for a unit-trace input. Iteration k factors B_k = Q_k R_k
and forms B_k+1 = R_k Q_k and V_k+1 = V_k Q_k, with V_0 = I. After N
iterations the engine returns lambda_m = (b_mm - mu) / c for the diagonal of
B_N and the columns of V_N.

The shift slows the separation of close eigenvalues. Two eigenvalues of A
with ratio rho converge in B at the ratio (c rho lambda + mu) / (c lambda +
mu), which for the weak target of the numerics study (0.010 against noise
at 0.0025) is 0.58 per iteration, against 0.944 for the shift 2^-4 on A/2
that the first format used. A smaller shift raises the condition number of
B, and the precision that R needs in the rows of the strong eigenvalues
with it. That is why U is held to 24 bits (design review, row 12).

The array holds U = D R in Q1.23, where D is the diagonal of R, so that
u_mm = r_mm^2 and u_mj = r_mm r_mj. An iteration streams three passes of
four rows through it:

1. A pass. The rows of B_k enter with weight 1 and the cells, which start
   from zero, build U by squared Givens rotations.
2. Q pass. The rows of B_k enter again with the cells frozen. The array
   solves q R = b by forward substitution and the boundary cells emit Q_k.
   Array row m uses r_mj = u_mj f_m with f_m = 1/sqrt(u_mm), and its
   boundary divides by u_mm f_m, the same diagonal that the R pass
   multiplies by, through the factor g_m = f_m (2 - u_mm f_m^2).
3. R pass. The columns of Q_k enter. Array row m sums u_ml q_lj along
   itself, which gives the columns of D R Q at the right edge. Lane m is
   scaled by f_m, which gives B_k+1 = R Q. Column j is written back as row
   j, since B_k+1 is symmetric.

Squared Givens rotation
~~~~~~~~~~~~~~~~~~~~~~~

A row travels through array row m as elements v_j with a weight w, where
the row that it stands for is sqrt(w) v. Boundary cell m takes v_m and
updates its state u = u_mm; internal cell (m, j) takes v_j and updates
u_mj:

* boundary: u' = u + w v_m^2, rotation values p = w v_m and k = v_m / u,
  outgoing weight w' = w u / u';
* internal: u_mj' = u_mj + p v_j and v_j' = v_j - k u_mj.

The row that leaves array row m has v_m' = 0 and goes on to array row m+1
with weight w'. A boundary cell holds 1/u for the next row, so that k costs
one multiply. The first row into an empty cell has u = 0, 1/u is defined as
0, so k = 0 and w' = 0. Every later cell of that row then leaves its state
unchanged. This is the rotation of a row into an empty row of R, and it
needs no special case.

Number formats
--------------

.. list-table::
   :header-rows: 1
   :widths: 26 22 52

   * - quantity
     - format
     - range
   * - A, B, v, x, r elements, eigenvectors at the output
     - Q1.15, 16-bit signed
     - [-1, 1 - 2^-15]
   * - Q and V elements
     - Q2.14, 16-bit signed, so that they hold 1
     - [-2, 2 - 2^-14]
   * - U elements
     - Q1.23, 24-bit signed (u_mm is never negative)
     - [-1, 1 - 2^-23]
   * - weight w
     - mantissa 16-bit unsigned Q1.15, exponent 0 to 15
     - w = m 2^-e, m in [0x4000, 0x8000], or zero
   * - 1/u
     - mantissa 16-bit unsigned Q1.15, exponent 1 to 23 (0 for u = 0)
     - value = m 2^e, m in [0x4000, 0x8000]
   * - f
     - mantissa 16-bit unsigned Q1.15, exponent 1 to 12 (0 for u = 0)
     - value = m 2^e, m in [0x4000, 0x8000]
   * - g
     - mantissa 24-bit unsigned Q1.23, exponent of f
     - value = m 2^e, m in [0x400000, 0x800000]
   * - k
     - mantissa Q1.15 signed, exponent of 1/u, as the 32-bit product
       m 2^e, saturated
     - [-2^16, 2^16 - 2^-15]
   * - R-pass row sum
     - exact sum in units of 2^-37 (42 bits), then Q1.23, 24-bit signed
     - [-1, 1 - 2^-23]

Rounding. Every operation forms its products and sums exactly and rounds
once, to nearest with ties to even, then saturates to its format. A
product by a value with an exponent is shifted as part of that one
rounding. Three steps round twice, as stated below: the R-pass row sum is
rounded to Q1.23 and then scaled by f; k is rounded to Q1.15 and then
shifted by its exponent; and the weight ratio h is rounded after each of
its three products. The tables take the top 15 bits of u and drop the
rest. These are approximations inside the factorization, which the model
defines bit for bit.

The formats are wider than the 16 bits of the data inside the array (U,
g, k and the row sum) because a 16-bit U limits the precision of R
against the small pivots that the shift 2^-7 allows (design review, row
12). Every value that crosses a port or a buffer is 16 bits wide.

Tables
~~~~~~

Both tables take a 15-bit mantissa of u. For u > 0 in Q1.23, u is shifted
left by s until bit 22 is set, and the mantissa m = (u << s) >> 8 lies in
[0x4000, 0x7FFF]; the eight bits below are dropped.

Reciprocal, in each boundary cell. c = 2 m lies in [0x8000, 0xFFFE]. Bits
14 to 9 of c index a 64-entry seed table, entry i = round(2^22 / (129 +
2i)), which is 1/c at the middle of the interval. One Newton step follows:
n = 0x10000 - round(c y0 / 2^15), y = min(round(y0 n / 2^15), 0x8000), and
1/u = y 2^(s+1), with s + 1 up to 23.

Reciprocal square root, in the rescale unit. Here s is the even count that
brings u << s into [0x200000, 0x7FFFFF], and m = (u << s) >> 8 lies in
[0x2000, 0x7FFF]. Bits 14 to 7 of m index a 256-entry seed table (entries
64 to 255 are used), entry i = round(2^15 sqrt(128 / (2i + 1))). One
Newton step follows: t = round(round(y0^2 / 2^15) m / 2^13), y =
min(round(y0 (3 2^15 - t) / 2^16), 0x8000), and f = y 2^(s/2 + 1). u = 0
gives f = 0.

Q-pass factor, in the rescale unit, five stages behind f. For f = (y, e),
t = round(u y^2 2^(2e) / 2^30) is u f^2 as an unsigned 24-bit value in
units of 2^-23, never clamped, and g = (round(y (2^24 -
t) / 2^15), e). f = 0
gives g = 0. The mantissa of g needs no saturation, since u f^2 lies
within 2^-12 of 1 and m lies in [0x400000, 0x800000].

Both tables are computed by constant functions in the RTL, from the
same integer formulas as the model.

Boundary cell, A pass
~~~~~~~~~~~~~~~~~~~~~

With the stored u and 1/u = (y, e), and the incoming v and w = (m_w, e_w):

1. p = round(v m_w / 2^(15 + e_w)); k = (round(v y / 2^15), e), sent to
   the internal cells as the 32-bit product sat(round(v y / 2^15) 2^e).
2. u' = sat24(round((u 2^(22 + e_w) + v^2 m_w) / 2^(22 + e_w))).
3. From u', the reciprocal seed y0, c and n as above, and the new 1/u'.
4. The outgoing weight is formed beside the last Newton multiply, so that
   the cell needs four multiplies in series: with m_u the 15-bit mantissa
   of the old u and s_u its shift, h = round(round(round(m_w m_u / 2^15)
   y0 / 2^15) n / 2^15), h is shifted left by l (0 to 2) into
   [0x4000, 0x8000], and e_w' = e_w + s_u - (s' + 1) + l. If u = 0 or
   u' = 0, w' = 0. An exponent below 0 gives w' = 1 (0x8000, 0) and one
   above 15 gives w' = 0.

Internal cell
~~~~~~~~~~~~~

A pass: v' = sat(round((v 2^23 - K u) / 2^23)) and u' = sat24(round((u
2^7 + p v) / 2^7)), where K is the 32-bit product of k.

Q pass: the boundary emits q_m = sat(round(x_m y_g / 2^(24 - e_g))) in
Q2.14 for g_m = (y_g, e_g). The internal cell forms r = sat(round(u y_f /
2^(23 - e_f))) for f_m = (y_f, e_f) and x' = sat(round((x 2^15 - 2 q_m r)
/ 2^15)).

R pass: each cell adds u q exactly to the row sum that passes it, in
units of 2^-37.

Rescale
~~~~~~~

Column multiplier m: s = sat24(round(sum / 2^14)), then b = sat(round(s
y_f / 2^(23 - e_f))). Eigenvector accumulation: element (i, j) of V_k+1 is
sat(round(sum_l v_il q_lj / 2^14)) in Q2.14. On iteration 0 it is q_ij,
since V_0 is the identity.

Input and output conversion. b_ij = sat(round(31 a_ij / 32) + mu [i = j])
with mu = 0x0100, and lambda_m = sat(round((b_mm - 0x0100) (2^20 + 2^15 +
2^10 + 2^5 + 1) / 2^20)), which rounds (b_mm - mu) / c correctly for every
b_mm. An eigenvector element v leaves as sat(2 v) in Q1.15.

The inputs are covariance matrices, positive semidefinite with unit
trace, so every leading block of B is positive definite and no boundary
meets a zero pivot. For other inputs, which the port accepts, the results
are not defined by this specification beyond the model's bit-exact values.

Saturation flag
~~~~~~~~~~~~~~~

Each solution carries a saturation flag, and ``SAT_COUNT`` counts the
solutions whose flag is set. The flag is set when one of the saturation
points below saturates a value of the solution's matrix in any of its
iterations. A point saturates a value when the value, rounded half to
even as the point rounds it, lies outside the point's format, so that the
point's clamp selects the largest or the smallest code. A value that
rounds exactly to an end of its format lies inside the format and does
not set the flag.

Note that the upper bits of the unrounded value do not decide this. In a
Q1.15 format an unrounded 32767.5 LSB rounds to 32768 and saturates,
while -32768.5 LSB rounds to -32768 (the even neighbour) and does not.
32767.2 rounds to 32767 and -32768.7 rounds to -32769, which saturates.

Every point registers the select of its own clamp in the cycle in which
it registers the value that the clamp gives, with the valid bit and the
slot of the cycle that formed the value (design review, row 34). The
valid bit and the select are cleared by a core reset, so a point never
reports a value that no row formed. The boundary registers the select of
K with the K that it sends east in the A pass and that of q with the q
that it passes on in the Q pass (east, or from boundary 3 to the Q
buffer), and tests its new u' in the stage that
holds it before it is stored. An internal cell registers the select of
its first result of a row (v' in the A pass, r in the Q pass), of the x'
that it sends south, and of each u' that it writes to a slot's store.

.. list-table::
   :header-rows: 1
   :widths: 18 16 16 50

   * - point
     - unit
     - pass
     - value
   * - ``boundary.k``
     - boundaries 0 to 2
     - A
     - K = sat32(round(v y / 2^15) 2^e), the multiplicand sent to the
       internal cells. Boundary 3 sends no k and has no such point.
   * - ``boundary.u``
     - boundaries 0 to 3
     - A
     - u' = sat24(...), the new diagonal element of U
   * - ``boundary.q``
     - boundaries 0 to 3
     - Q
     - q_m = sat(round(x_m y_g / 2^(24 - e_g))) in Q2.14
   * - ``internal.v``
     - internal cells
     - A
     - v' = sat(round((v 2^23 - K u) / 2^23)), passed south
   * - ``internal.u``
     - internal cells
     - A
     - u' = sat24(round((u 2^7 + p v) / 2^7)), stored
   * - ``internal.r``
     - internal cells
     - Q
     - r = sat(round(u y_f / 2^(23 - e_f)))
   * - ``internal.x``
     - internal cells
     - Q
     - x' = sat(round((x 2^15 - 2 q_m r) / 2^15)), passed south
   * - ``column.s``
     - column multipliers
     - R
     - s = sat24(round(sum / 2^14))
   * - ``column.b``
     - column multipliers
     - R
     - b = sat(round(s y_f / 2^(23 - e_f))), every element of B_k+1
   * - ``vector.v``
     - eigenvector accumulation
     - after Q
     - every element of V_k+1 in Q2.14, from iteration 1 on (iteration 0
       copies Q and rounds nothing)

Every listed value counts in every iteration, the last included, even
where nothing uses it later (the off-diagonal elements of the last
B_k+1, for example). An internal cell's multiplier also runs in the second
cycle of each R-pass row, and that product is dropped, so it is no point.
The R-pass row sum is exact in 42 bits (at most 2^40 units) and has no
point.

These limits are not saturation points and never set the flag:

- The input conversion, which cannot saturate: b lies between -31744 and
  31999 for every 16-bit a.
- The output conversion, at both ends: lambda at 0x7FFF for a rank-1
  unit-trace input, whose lambda is 1, and at 0x8000 below -1, and an
  eigenvector element at 0x7FFF from 1 (0x4000 in Q2.14) up and at 0x8000
  below -1.
- The Q-pass factor's t and the mantissa of g, which their formats hold
  without a clamp.
- The clamps of the tables, which bound the Newton steps' approximations:
  the mantissa of 1/u and of f at 0x8000. The mantissa of g is never
  clamped (Q-pass factor, above).
- The limits of the row weight: w' = 1 for an exponent below 0, which
  only rounding can give since w' <= w <= 1, and w' = 0 for an exponent
  above 15, which is an underflow of the weight and not a saturation.

Timing of the flag. The array's saturations of a slot are held for the
slot and join the solution flag at the slot's admission point (phase 94,
95, 46 or 47), where the slot's matrix has run its last array pass of the
iteration. The rescale unit's saturations (``column.*`` and ``vector.v``)
join the flag of the matrix whose row or element they round at once. A
solution's flag is complete before its read-out. The read-out samples it
with the solution's last V row, passes it with the solution's words to the
output buffer, and clears the slot's flag in the same cycle. A matrix admitted into a slot whose previous solution
has not yet been read out adds nothing to that solution's flag: its first
array saturations are held until the next admission point of the slot,
after the read-out, and its first R pass and eigenvector accumulation
come after the read-out too. A core reset clears every flag.

Read-out and accumulation follow a fixed order, so the flag is complete
with cycles to spare. Slot 0 accumulates its eigenvectors in window 5 and
slot 1 in window 0 of the next frame, one element a cycle, and each
element is written five cycles after its reads. The read-out window of
group 0 is window 1, with slot 0 in phases 16 to 23 and slot 1 in phases
24 to 31, four R rows and then four V rows each. Group 1 works the same
way, with slot 2 in window 2, slot 3 in window 3 and the read-out in
window 4 (slot 2 in phases 64 to 71, slot 3 in 72 to 79). A read-out
window serves both slots of its group, so a solution is always read out
in the frame after its last R pass and never waits for a window. The
last element is written at phase 20 (slot 1) or 68 (slot 3) at the
latest, and the flag is sampled at phase 32 or 80.

``SAT_COUNT`` is incremented when a flagged solution's fifth beat (the
last column of V) is written to the output buffer, in the same cycle as
``SOLVED_COUNT``, and stops at 0xFFFF. Both counters are cleared by the
core reset (``rst_n``) and by a write to ``CLEAR`` (release 2.1, see
Counter clear), and kept by a ring reset alone. A core reset also
discards the solutions in the output buffer, so the count restarts with
the stream.
Both counters therefore run ahead of the output stream by the solutions
that wait in the output buffer. Once the engine is idle and the output
buffer empty, ``SAT_COUNT`` equals the number of flagged solutions since
the last core reset, up to 0xFFFF. While traffic runs, it lies between the
number of flagged solutions delivered on the stream and the number of
flagged solutions admitted.

A covariance input can saturate ``internal.v``. v is carried unweighted,
so with a nearly singular leading block K u can exceed 1. One such input
(eigenvalues 4.8e-4, 5.3e-4, 0.083 and 0.916) saturates v' at 1.023 in the
first iteration. Its eigenvalues still come out within 2.8 LSB, and the
flag counts it. None of the bench's random radar covariances saturates a
point of the array.

Schedule
--------

Four matrix slots are in flight: group 0 (slots 0 and 1) and group 1
(slots 2 and 3). A frame is 96 cycles, six windows of 16, counted by the
frame phase (0 to 95) in the scheduler:

.. list-table::
   :header-rows: 1

   * - window (phase)
     - 0-15
     - 16-31
     - 32-47
     - 48-63
     - 64-79
     - 80-95
   * - pass
     - G0 A
     - G1 R
     - G0 Q
     - G1 A
     - G0 R
     - G1 Q

Within a window the group's two slots alternate rows every two cycles:
row slot n (0 to 7) is read at phase 16w + 2n, for slot 2g + (n mod 2) and
row or column n div 2. One row therefore enters the array every two cycles,
and each cell returns to a given matrix's element every fourth cycle.

Array timing. Counted from the read of a row, boundary m (0 to 3) starts
its first stage at cycle 2 + 4m and internal cell (m, j) at 2 + 4m + (j - m).
Column j of the array takes its input element j cycles after column 0.
Every cell finds its slot, pass and row from the frame phase less its own
offset, and a valid bit travels with the data. A cell samples f_m and g_m one
cycle before its first Q-pass row of a slot. The rescale unit writes f_m
at least seven cycles before that and g_m five cycles after f_m, so two
cycles are spare; a late g would give the previous iteration's q, which
the bit-exact bench runs would show. The A pass needs four
stages in the boundary cell, the Q pass one and the R pass one.

Memories
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - buffer
     - macro
     - words
   * - input
     - 2 x ``fakeram_256x64``
     - bank of 64 matrices, word 4n + r holds row r of matrix n for n of 1
       to 63, and matrix 0 is held in the bank's head rows
   * - R feedback
     - ``fakeregfile_64x64``
     - word 4s + r holds row r of B_k+1 of slot s
   * - Q feedback
     - ``fakeregfile_64x64``
     - word 4s + j holds column j of Q_k of slot s
   * - eigenvectors
     - ``fakeregfile_64x64``
     - word 8s + 4p + i holds row i of V of slot s, p = k mod 2
   * - output
     - 2 x ``fakeram_256x64``
     - solution t in bank t mod 2, words 8 (t div 2) to 8 (t div 2) + 4

Input buffer. The stream writes one bank while the scheduler admits
matrices from the other, the read bank. The banks swap as soon as the
read bank is empty and the write bank holds a whole matrix, also in the
middle of a frame. The rows of matrix 0 of each bank are kept in
registers (the head rows), and every read of a matrix 0 is served from
them, never from the memory. The first three rows of every frame are also
kept in frame registers, so a frame that is open at a swap continues as
matrix 0 of the new write bank and its earlier rows are copied into that
bank's head rows. Once the read bank has no matrix left to admit but
still holds some that are being read, admission takes the whole matrices
of the write bank in order. The first of them is read from its head rows
while the stream goes on writing that bank, and the later ones are first
read after the swap, because every matrix leaves the input buffer within
48 cycles of its admission. The RTL asserts that no memory read meets the
bank being written.

Iteration 0 reads B_0 from the input buffer, converting it on the way, for
both its A and Q passes, and later iterations read the R buffer. A matrix
leaves the input buffer after its iteration-0 Q pass has read its last
row. The Q pass writes a column of Q as soon as its boundary has emitted
all four elements, the R pass writes a row of B_k+1 once its four lanes are
deskewed, and the writes of the R and Q buffers use the whole word.

Each buffer port is used in fixed windows, so no two requests meet:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - port
     - windows
   * - R buffer read
     - A and Q passes (0, 2, 3, 5); solution read-out (1 for group 0, 4 for
       group 1)
   * - Q buffer read
     - R passes (4 for group 0, 1 for group 1); eigenvector accumulation
       (5 and 0 for group 0, 2 and 3 for group 1)
   * - V buffer read
     - eigenvector accumulation; solution read-out

A buffer is read in no other cycles than those below, because every read
costs macro power. For a solution of N iterations the scheduler
reads the four rows of B_k from the R buffer in the A and Q passes of
iterations 1 to N - 1, and the four columns of Q_k from the Q buffer in
every R pass. The eigenvector accumulation forms each of the 16 elements of
V_k+1 from one read of a row of V and one of a column of Q, in iteration 0
too, where the V words are read but not used. The read-out reads the four
rows of B_N and of V_N once. The counts per solution are therefore:

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - buffer
     - reads per solution
     - at N = 16
   * - R feedback
     - 8 (N - 1) + 4
     - 124
   * - Q feedback
     - 4 N + 16 N
     - 320
   * - eigenvectors
     - 16 N + 4
     - 260

Admission and flow
~~~~~~~~~~~~~~~~~~

A slot is free when it holds no matrix or when its matrix has just run its
last R pass. At phase 94 (slot 0), 95 (slot 1), 46 (slot 2) and 47 (slot 3)
the scheduler admits the next matrix into a free slot when the input
buffer holds one and the output buffer has a solution's words free. It
samples the iteration count then and reserves the next output entry, whose
number travels with the slot. A solution is read out of the R and V buffers
in its group's first read-out window after its last eigenvector accumulation,
formatted and written into its reserved entry. The output drains in entry
order, which is acceptance order.

Latency budgets
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 12 62

   * - loop
     - bound
     - from, to
   * - cell update
     - 4
     - read of a stored element, its write-back; for a boundary, the new
       1/u too
   * - step
     - 96
     - read of row 0 of a slot's A pass, write of the last row of B_k+1
       of that slot
   * - Q pass to R pass
     - 16
     - read of Q-pass row 3, write of Q column j before the R pass reads
       it
   * - R pass to A pass
     - 32
     - read of R-pass column j, write of row j of B_k+1 before the next A
       pass reads it

The step is 95 cycles as built: the last R-pass column is read 76 cycles
after the slot's first A-pass read, and its row is written 19 cycles
later. The cell loop has no spare cycle either.

Throughput. A slot runs one iteration per frame, so four slots give a
solution every 96 N / 4 = 24 N cycles, 384 cycles at N = 16, which is 2.6
million solutions per second at 1.0 GHz.

Clocks and resets
-----------------

``clk`` runs everything but the ring node's protocol side, which runs on
``ring_clk``. Each reset is synchronized for assertion and for release by
``evd_sync`` in its own domain, and every flip-flop uses it as a
synchronous reset, because ASAP7's scan flip-flops have no asynchronous
reset. The same synchronized reset gates the domain's handshake outputs,
so no asynchronous path reaches a port in functional mode. ``test_mode``
bypasses both synchronizers.

Crossings. The iteration count goes from the ring domain to the core by a
toggle handshake whose data is held stable while it crosses. The status
bits and counters go from the core to the ring by a second handshake of the
same kind, and the core's reset state by a plain synchronizer. Each
handshake restarts as soon as it completes, so each side holds a copy that
is a few cycles old. Each request and acknowledge passes ``evd_sync``, and
the held data paths are bounded by set_max_delay.

Counter clear
~~~~~~~~~~~~~

Release 2.1 adds the ``CLEAR`` register (interface, Clearing the
counters). Its RTL was release 2.0's with ``eco/release-2.1.patch``
applied, and it was built into release 2.0's layout by a change in the
metal layers alone, from the spare cells that release 2.0 placed; release
3.0 holds the same RTL in ``rtl/``. The scheme is therefore held to four registers without a reset pin (a reset
is a gate on D) and a few two- and three-input gates:

- Ring domain, two registers. ``clear_request_q`` is set by the write's
  consuming edge W and holds the request until a word of the
  iteration-count handshake has taken it. ``held_clear_q`` is one more
  bit of that handshake's held word: it loads ``clear_request_q`` whenever
  the held word loads, and like the rest of the held word it has no reset,
  so a ring reset never changes it while the core may be capturing it.
  Only a word sent with the request rising (0 to 1) takes the request
  away; a word sent with the request falling carries the bit too, but the
  core ignores it there. A ring reset returns the request to 0, which the
  core sees as one more word with the old held data; since that word's
  request falls, it clears nothing. ``clear_request_q`` loads 0 while the
  ring reset is asserted or while the ring node sees the core in reset
  (``STATUS`` bit 0 low), so such a write is dropped.
- Core domain, two registers. ``clear_q`` registers a clear on each
  capture of the handshake whose request is high and whose carried bit is
  set, with the handshake's own capture strobe, so two words with the bit
  in a row give two clears. ``clear_armed_q`` is set by the first capture
  after the core reset and cleared by the core reset; a capture clears
  only when the core is armed. The first word captured after the core's
  release may be a word that was captured before the reset, whose
  acknowledge the reset took back; it is never acted on.
- The counters. ``clear_q`` drives the counters' synchronous reset
  together with the core reset for one cycle (the edge C), so the clear
  wins over an event in the same cycle, at 0xFFFF and at the wrap of
  ``SOLVED_COUNT`` as anywhere else.

The bound of the interface follows: a request set at W is taken by a
rising word at the latest at the sixth ``ring_clk`` edge after W (words are
never more than three ``ring_clk`` cycles apart, and every second word
rises); the
request reaches the core through two synchronizer stages (up to three
``clk`` edges with the first stage's sampling), the capture edge sets
``clear_q``, and the next ``clk`` edge is C. The new crossing reuses the
handshake's synchronizers and held-data bound; it has no synchronizer of
its own.

In release 2.0's layout the counters' synchronous reset enters their
next-state logic at 52 gate pins on three nets of the core reset tree (31
and 7 pins active low, 14 active high). The change gives each net's pins a
gate of their own that also takes ``clear_q``, so no gate drives more than
31 pins, and every bit of every counter is cleared.

Clock gating
~~~~~~~~~~~~

Clock gates are ``evd_clock_gate`` instances (the kit's ICG cell), whose
test enable is ``scan_en``, so every gate is open in scan shift. Each
group's state in every cell is clocked through its own gate, enabled only in the cycles in
which that group's A pass writes valid data there, and each macro's clock
is gated by its own access enables.

Release 3.0 gates the rescale unit's and the output buffer's registers
with an enable and the rescale unit's pipeline stages that hold valid data
in only a part of the cycles, about 2,500 flip-flops behind 42 new gates
(release 2.1's sign-off power split, runs/power_split_2.1.rst). The array
cells' other enabled registers stay on the free-running clock in this
release (runs/power_3.0.rst). The rules are:

- A gated register keeps its ``if`` on its load inside the gated block, so
  it holds exactly what it held in release 2.1 whatever the gate does.
- A gate's enable is the OR of the register group's load and every
  synchronous reset that acts on the group (``rst_n``, the core's
  synchronized reset, in the output buffer and the rescale unit's held
  tags). A gate on the load alone would keep the group's contents through
  a core reset.
- Where the exact load is too deep for a gate's enable, a wider enable
  that covers every cycle of the load is used.
- A pipeline stage without an enable is gated by the valid that travels
  with its data. It then holds its last value where it loaded don't-care
  data before, and nothing reads it outside its valid cycles.
- Registers that load in every cycle (phase, select copies, valid and slot
  flags) and groups under 8 flip-flops are not gated.

The gates and their enables, with the share of the workload's cycles
(``+test=workload``, 25,200 cycles) in which each enable is asserted:

.. list-table:: Clock gates of the rescale unit and the output buffer
   :header-rows: 1

   * - gate
     - enable
     - registers
     - flip-flops
     - enabled
   * - ``u_rescale.u_factor_gate``
     - ``root_valid``
     - ``factor_q_mantissa``, ``factor_q_exponent``
     - 320
     - 16.2%
   * - ``u_rescale.u_q_factor_gate``
     - ``g_valid[4]``
     - ``q_factor_q``
     - 384
     - 16.2%
   * - ``u_rescale.u_q_gate``
     - any ``q_valid``
     - ``q_hold``, ``q_write_data``, ``q_write_address``
     - 454
     - 28.4%
   * - ``u_rescale.u_held_gate``
     - ``hold_now`` or not ``rst_n``
     - ``held_first``, ``held_parity``, ``held_last``, ``held_tag``, ``held_active``
     - 40
     - 2.1%
   * - ``u_rescale.u_square_gate``
     - ``root_valid``
     - ``factor_square``, ``square_normal``
     - 55
     - 16.2%
   * - ``u_rescale.gen_g_stage[1..4].u_stage_gate``
     - ``g_valid[0..3]``
     - ``check_low``, ``check_high``, ``check_full``, ``correction``, ``corrected_full`` (one stage each)
     - 26 to 85
     - 16.2%
   * - ``u_rescale.u_g_shift_gate``
     - ``root_valid`` or any ``g_valid[3:0]``
     - ``g_mantissa``, ``g_target``
     - 84
     - 38.6%
   * - ``u_rescale.u_fin_gate``
     - ``read_out_return``
     - ``fin_data``, ``fin_tag``, ``fin_index``, ``fin_saturated``
     - 74
     - 2.0%
   * - ``u_rescale.gen_column[0..3].u_column.gen_stage[0..3].u_stage_gate``
     - ``in_valid``, ``stage_valid[0..2]``
     - the column multiplier's stages (``short_*``, ``product_*``, ``scaled_*``, ``out_*``)
     - 144 a multiplier
     - 16.2%
   * - ``u_rescale.u_rsqrt.gen_stage[0..8].u_stage_gate``
     - ``in_valid``, ``stage_valid[0..7]``
     - the square root's stages
     - 465 in all
     - 16.2%
   * - ``u_rescale.u_rsqrt.u_target_gate``
     - ``in_valid`` or any ``stage_valid``
     - ``target``
     - 36
     - 46.7%
   * - ``u_obuf.u_rows_gate``
     - ``fin_vector`` or not ``rst_n``
     - ``rows_q``
     - 256
     - 1.0%
   * - ``u_obuf.u_eigen_gate``
     - ``fin_eigen`` or not ``rst_n``
     - ``eigen_q``
     - 48
     - 1.0%
   * - ``u_obuf.u_write_data_gate``
     - ``write_load`` or not ``rst_n``
     - ``write_data_q``
     - 64
     - 1.3%
   * - ``u_obuf.u_complete_gate``
     - ``solution_done``, the fifth read beat, or not ``rst_n``
     - ``complete_q``
     - 64
     - 0.5%
   * - ``u_obuf.u_queue_gate``
     - queue not empty, a read in flight, or not ``rst_n``
     - ``queue_data_q``, ``queue_last_q``
     - 195
     - 1.5%

Not gated: the vector accumulator (its input is valid in 65% of the
cycles), the rescale unit's deskew delay lines (one shift register each,
valid in 35 to 47% of the cycles), and in the array cells every register
outside the group state.

Scan. Sixteen chains on ``clk`` and one on ``ring_clk``, each under 1,000
flip-flops, are inserted and stitched by the flow.

Macro clocks
~~~~~~~~~~~~

Each macro clock pin is driven by the macro's own clock gate, and the clock
tree builds that gated clock as part of the register tree, balanced to the
same insertion delay. No useful skew is intended at the macros. At SS the
macro clock pins arrive 246.8 to 273.8 ps after the ``clk`` edge and the
register clock pins 260.1 to 273.3 ps (median 266.9 ps), so a macro is
clocked between 20 ps ahead of the median register and 7 ps after it.

Moving a macro clock would only trade slack between its two sides. A later
clock gives the write and address paths into the macro more time and the
read path out of it less, and an earlier clock does the opposite. No such
trade is needed: every macro path has at least 35 ps of setup slack at SS,
against 12.8 ps for the worst register path, and at least 14 ps of hold
slack at FF, against 6.7 ps. The tightest macro paths are the reads of the
Q and R feedback buffers, which a later clock would shorten.

The table gives the worst slack into and out of each macro in functional
mode, in ps, with the 30 ps setup and 8 ps hold uncertainty and the 5%
derates. The figures are estimates, because the macros have typical-only
timing views, which the constraints derate by 10% either way. They come
from ``make macro-slack``, on the whole sign-off run of the layout that
make builds from the RTL of commit 00c9ced (``runs/final_signoff.rst``). A
register file has separate write and read clocks, given in that order.

.. list-table::
   :header-rows: 1
   :widths: 22 14 9 9 9 9 9 9

   * - macro
     - clock at SS
     - setup in
     - setup out
     - hold in, SS
     - hold out, SS
     - hold in, FF
     - hold out, FF
   * - ``u_ibuf.u_bank0.u_mem``
     - 252.2
     - 134.2
     - 47.9
     - 117.1
     - 253.2
     - 21.9
     - 221.6
   * - ``u_ibuf.u_bank1.u_mem``
     - 246.8
     - 205.3
     - 50.2
     - 95.8
     - 250.4
     - 14.9
     - 219.7
   * - ``u_obuf.u_bank0.u_mem``
     - 266.9
     - 290.5
     - 513.0
     - 100.7
     - 204.9
     - 19.0
     - 186.0
   * - ``u_obuf.u_bank1.u_mem``
     - 273.8
     - 320.7
     - 498.7
     - 110.5
     - 206.3
     - 21.7
     - 191.5
   * - ``u_rescale.u_qbuf.u_mem``
     - 264.1, 263.8
     - 452.0
     - 35.5
     - 97.0
     - 158.3
     - 15.9
     - 167.7
   * - ``u_rescale.u_rbuf.u_mem``
     - 260.2, 262.3
     - 457.7
     - 36.9
     - 89.4
     - 195.9
     - 14.4
     - 189.3
   * - ``u_rescale.u_vbuf.u_mem``
     - 248.8, 248.8
     - 314.6
     - 601.2
     - 97.2
     - 145.9
     - 15.8
     - 162.9
