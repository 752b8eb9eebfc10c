Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each row gives a failing case that they showed,
its severity, the change that answers it, and the test or run that covers
it. Rows 12 to 14 came from a second reading of the plan. A run named in
the last column is a run of the testbench (``+test=NAME``), a check of
the flow or a sign-off check. Where the last column says "open", the case
is not yet answered by the design and stands in ``signoff/pending``.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - A = I/4 gives u = 1/16, f = 4 and 1/u = 16, which saturate as Q1.15
       fractions, so Q_0 comes out as I/4 and A_2 rounds to zero.
     - high
     - f, 1/u, k and the row weight carry a 16-bit mantissa and a shift
       count, and the shift is applied inside each product's rounding.
     - bench ``directed`` (A = I/4, diagonal), bit-exact with the model,
       and the model study for accuracy
   * - 2
     - One target at 20 dB leaves noise eigenvalues near 0.0025 and u_44
       near 0.2 LSB, so the fourth eigenvalue and eigenvector are lost. A
       rank-2 covariance has r_33 = r_44 = 0.
     - high
     - The array works on B = A/2 + mu I with mu = 2^-4, so r_mm >= mu,
       u >= 2^-8 and f <= 16 for every input, and the output is
       2 (lambda - mu).
     - model study (0, 10, 20, 30 dB, rank 1 and 2, at 8, 16 and 32
       iterations); bench ``directed`` (rank 1, rank 2, zero matrix)
   * - 3
     - The first matrix after reset with three close behind: a bank swap
       after its A-pass reads lets the next matrix overwrite it before its
       iteration-0 Q pass reads it again.
     - high
     - A matrix leaves the input buffer only after its iteration-0 Q pass
       has read its last row, and the banks swap only when the read bank
       is empty.
     - bench ``backpressure`` (burst after reset, matrices at bank swaps)
   * - 4
     - A ring flit that arrives during ``ring_rst_n`` or in the two cycles
       of its release is lost unseen.
     - medium
     - Valid/ready ring links, with ``ring_in_ready`` low from the
       synchronized assertion to the synchronized release.
     - bench ``ring_reset``
   * - 5
     - ``rst_n`` falls with ``in_valid`` and ``in_ready`` high, and a
       synchronously reset ``in_ready`` stays high for a cycle, so the
       switch counts a row that the reset drops. ``out_valid`` likewise.
     - medium
     - The handshake outputs fall in the same cycle as the synchronized
       reset takes effect (see row 14 for the final form).
     - bench ``core_reset``
   * - 6
     - At 0.106 um2 a cell the core is 103 x 165 um, and four stacked
       42 um SRAMs with 5 um keep-outs need 198 um.
     - high
     - A single column only if the outline from the first synthesis
       allows it, with the keep-out on the pin side only; otherwise each
       pair side by side with pins facing a shared channel.
     - floorplan derivation in the floorplan description; the CI floorplan
       check (macro places, orientation, keep-outs)
   * - 7
     - The macros' clock pins draw 2.7 mW each at 1.0 GHz, 26.9 mW for all
       seven, on top of the specification's 11.6 mW.
     - medium
     - Each macro's clock is gated by its own access enables through
       ``evd_clock_gate``.
     - sign-off ``power`` and ``ir`` on the workload: 49.3 mW, 2.77% drop
       (runs, final sign-off; estimates, as the macros' views are typical
       only)
   * - 8
     - Stream pins cannot cross the SRAMs on M5 or M7, which are vertical,
       and M1 to M4 are taken by the SRAMs' pins and obstructions.
     - low
     - West pins on M4 or M6, the crossing on M6 with the M6 straps spaced
       to leave those tracks; south pins on M5 or M7.
     - CI floorplan check (pin layers, sides and order)
   * - 9
     - In cycle 20 the first boundary takes group 1's R pass while the
       fourth still updates group 0, so one broadcast select cannot serve
       both.
     - medium
     - One broadcast frame phase, from which every cell derives its slot
       and pass by its own fixed offset; f held for each slot in every
       array row.
     - bench ``workload`` and ``iterations`` (all four slots busy with
       different counts); RTL assertions in the cells
   * - 10
     - M1 admitted with N = 32, then N = 8 set over the ring and M2
       admitted: M2 finishes about 2,250 cycles earlier on an untagged
       output.
     - medium
     - Each solution is written into the output entry reserved at its
       admission, and the output drains in entry order.
     - bench ``iterations`` (count changed between admissions)
   * - 11
     - The R-to-A bound counted to array entry lets a write 30 cycles after
       the R-pass read pass an assertion at 32 and still miss the A read.
     - low
     - Every loop bound counts from the buffer read.
     - RTL assertions of the step (96) and cell (4) loops
   * - 12
     - With the shift mu = 2^-4, eigenvalues 0.985, 0.010, 0.0025, 0.0025
       become 0.0675 and 0.06375 for the second and third, a ratio of
       0.944, so 16 iterations leave the weak target's eigenvector far
       from true. The model study (``python3 model/study.py --trials 20``)
       shows 73.5 degrees at 16 iterations and 40.8 at 32.
     - high
     - Open. A block exponent for each U row, which allows mu near 2^-8,
       has not been designed yet.
     - open; model study row "0.985 0.010 0.0025 0.0025"
   * - 13
     - Döhler's outgoing weight w u_old / u_new needs a fifth multiply in
       the boundary, so each array row takes five cycles and the step
       reaches 99 cycles against 96.
     - high
     - v^2 and w u are formed in the first stage, and the weight's last
       product shares the Newton factor of the new reciprocal, so the
       boundary has four multiplies in series and the rows are four
       cycles apart. The step is then 76 + 19 = 95 cycles.
     - RTL assertion of the step (96) in every bench run; sign-off
       ``slack`` on the routed layout
   * - 14
     - A combinational gate from the asynchronously asserted reset drives
       ``in_ready``, ``out_valid`` and ``ring_in_ready`` into running
       neighbours at any point of the clock cycle, within their setup and
       hold windows, and ``ring_out_valid`` is not gated at all.
     - medium
     - Each reset is synchronized for assertion and release, and its
       registered form gates all four handshake outputs in the same cycle
       as it resets the logic. No reset timing exception remains.
     - bench ``core_reset`` and ``ring_reset``; sign-off ``constrained``
       and ``crossings``
