Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each row gives a failing case that they showed,
its severity, the change that answers it, and the test or run that covers
it. Rows 12 to 14 came from a second reading of the plan, rows 15 to
22 from a review of the changed number format (U in Q1.23, B = 31/32 A +
2^-7 I, the Q-pass factor g), rows 23 to 29 from a review of the
saturation flag of release 1.1, and rows 31 to 34 from a review of its
test at the ends of the formats, each by a reviewer who had only the
requirements and the changed specification. Row 30 came from the trial of
the ECO. Rows 35 to 41 came from a review of the exact saturation count of
release 2.0, by a reviewer who had only the requirements and the changed
sections, and rows 42 to 46 from a review of the release 2.0 plan (spare
cells, decoupling capacitance and the exact count). Rows 47 to 56 came
from a review of the ``CLEAR`` register of release 2.1 by a reviewer who
had only the requirements, the changed sections and the ring node's
release 2.0 RTL, rows 57 to 65 from a review of the release 2.1 plan, and rows
66 to 70 from a review of the release 3.0 plan (clock gating for power). A run named in
the last column is a run of the testbench (``+test=NAME``), a check of
the flow or a sign-off check. Where the last column says "open", the case
is not yet answered by the design and stands in ``tb/pending``.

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
     - The array works on B = c A + mu I, so r_mm >= mu for every input.
       With mu = 2^-4 and c = 1/2 at first; now mu = 2^-7 and c = 31/32
       with U in Q1.23 (row 12), so u >= 2^-14 and f <= 128, and the
       output is (b - mu) / c.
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
     - Fixed in the third of three attempts (doc/numerics.rst). A block
       exponent per U row with a 16-bit U and mu = 2^-8 left single targets
       up to 18 degrees off, because a 16-bit row with a large pivot holds
       its off-diagonal elements too coarsely for the small pivots below.
       U in Q1.23 with A/2 + 2^-8 I left the weak target 3.79 degrees off.
       U in Q1.23 with B = 31/32 A + 2^-7 I, and the Q pass dividing by
       exactly u f through g = f (2 - u f^2), gives 1.03 degrees at 16
       iterations and 1.30 at 32.
     - model study (``python3 model/study.py --trials 20``); bench
       ``directed`` (weak target beside a strong one, rank 2 exact),
       bit-exact with the model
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
   * - 15
     - Q cannot hold +1. For A = diag(0, 0, 0, 0x7FFF), q_33 saturates at
       1 - 2^-15 in every Q pass, so lambda_4 falls to 32706 at 16
       iterations and 32651 at 32; 120 of 300 random diagonal inputs are
       off by more than 2 LSB, and V shrinks by one LSB per iteration.
     - high
     - Q and V are held in Q2.14, and eigenvectors leave as sat(2 v) in
       Q1.15. Diagonal inputs now come out within a few LSB.
     - bench ``directed`` (diagonal cases, quarter identity), bit-exact;
       model study (diagonal inputs)
   * - 16
     - With the condition number of B near 125, V's orthogonality is
       about three times worse than with the shift 2^-4 on the same
       arithmetic, and 3 of 600 legal inputs saturated a V sum.
     - medium
     - The accuracy targets (5e-4 and 1 degree for single targets, 3
       degrees for the weak target) are met, and with V in Q2.14 (row 15)
       no case of the study saturates. A wider vector path was not taken,
       since it would widen every cell's data buses.
     - model study, orthogonality column
   * - 17
     - 1/c as 1 + 2^-5 + 2^-10 + 2^-15 is 2^-20 short, so 992 codes of b
       round one LSB low.
     - medium
     - A fifth term, 2^-20, with the rounding at bit 20, rounds every
       16-bit b correctly.
     - bench, bit-exact with the model
   * - 18
     - U, g, k and the row sum are wider than 16 bits, and four steps
       round twice or truncate.
     - medium
     - Stated in the specification (number formats and rounding). Every
       value at a port or buffer stays 16 bits, and the wider internal
       state is the fix of row 12.
     - specification; model, bit-exact
   * - 19
     - Saturations inside the array are not flagged, so a non-PSD input
       can give wrong eigenvalues with no flag.
     - medium
     - In release 1.0 the specification stated that array saturations are
       not flagged. Release 1.1 flags them: every saturation point of the
       array and the rescale unit is listed by name, and ``SAT_COUNT``
       counts every flagged solution (specification, saturation flag).
     - bench ``saturation``, bit-exact flags and ``SAT_COUNT`` read over
       the ring
   * - 20
     - A zero pivot (b_11 = 0, only possible for a negative diagonal
       element) drops every later row, since w' = 0 when u = u' = 0.
     - medium
     - Not changed: for a covariance input every leading block of B is
       positive definite, so no pivot is zero. Stated in the
       specification.
     - specification; bench ``directed`` (zero matrix, rank 1, rank 2
       exact)
   * - 21
     - g adds three multiplies after f, and the cycles from the last A-pass
       update to the Q-pass sample were not shown.
     - medium
     - g is written five cycles after f, which leaves two of the seven
       cycles that f had. A late g gives stale q and fails the bit-exact
       runs: with g delayed by two more cycles every bench run passed, and
       by three every run failed (a trial on a copy of the RTL). The step
       stays 95 cycles.
     - every bench run, bit-exact; RTL step assertion (96)
   * - 22
     - Exponent ranges of f (1 to 12) and 1/u (1 to 23), the 42-bit row
       sum and the unflagged lambda = 1 of a rank-1 input were missing.
     - low
     - Added to the specification.
     - specification
   * - 23
     - A covariance input saturates ``internal.v``. For A = [[194, -55,
       319, -1062], [-55, 125, -713, -1057], [319, -713, 4748, 7520],
       [-1062, -1057, 7520, 27701]] (unit trace, eigenvalues 4.8e-4 to
       0.916), row 4 reaches cell (1, 4) in iteration 0 with K = -114 and
       v' = 1.023, which saturates by 762 LSB.
     - high
     - Not widened in release 1.1, which changes the closed layout by an
       ECO: a wider v changes the data path of every cell. The flag now
       counts the case, the eigenvalues still come out within 2.8 LSB, and
       the specification states that such covariance inputs can saturate
       v'. No random radar covariance of the bench saturates the array.
     - bench ``saturation`` (this matrix, flagged, bit-exact); vectors
       generator (no array point on the random cases)
   * - 24
     - The flag was cleared per slot at admission, yet the last R-pass row
       of slot 1 is written at phase 1 and group 0's last eigenvector
       accumulation runs in window 0, both after the slot's next admission
       at 95. A ``vector.v`` saturation of the old matrix would then flag
       the new one.
     - high
     - Only the array's saturations are held per slot, and they join the
       solution flag at the slot's admission point, after the slot's last
       array pass. The rescale unit's saturations join the flag of their
       own matrix at once, and the flag is cleared when the solution's
       read-out ends. The text now says so.
     - bench ``saturation`` (four matrices in flight, two flagged)
   * - 25
     - "Values that no matrix uses do not count" contradicts the table,
       since the off-diagonal elements of the last B_k+1 are written and
       never read.
     - medium
     - Every listed value counts in every iteration, the last included.
     - model and bench, bit-exact
   * - 26
     - The ``SAT_COUNT`` row said "any saturation in the array or the
       rescale unit", which includes the table clamps and weight limits
       that the specification excludes.
     - medium
     - The row names only the listed saturation points.
     - interface
   * - 27
     - The exclusions missed the negative end of the output conversion
       and the underflow of the weight (w' = 0 above exponent 15), and
       their reason was wrong for an underflow. The mantissa of g was
       neither listed nor excluded.
     - low
     - Listed with their reasons. The mantissa of g is never clamped.
     - specification
   * - 28
     - "An internal cell computes a product in both cycles of every R-pass
       row, and its result is dropped" contradicted "each cell adds u q to
       the row sum".
     - low
     - The dropped product is that of the second cycle.
     - specification
   * - 29
     - ``SAT_COUNT`` had no ordering entry, no value while the core is in
       reset, and no checkable form, and it counts ahead of the output
       stream.
     - medium
     - Added to the ordering table and the reset text. The specification
       gives the count once idle and its bounds while traffic runs.
     - bench ``saturation`` and ``core_reset``
   * - 30
     - A trial of the ECO with the exact test of each array point (the
       rounded sum outside its format) missed setup by 24 ps on the
       internal cells' u path: the test needs bits from inside the
       multiply-add, and the taps loaded the adders' nodes.
     - high
     - The array counts a value at an end of its format, tested in the
       register that holds it in the next cycle. This counts every
       saturation, and also a value that rounds exactly to an end. The
       rescale unit keeps the exact test. The same trial then kept setup
       at +6.1 ps by the flow's extraction. Closed in release 2.0, which
       is a full layout: each point registers its own clamp select, and
       the extra flop on the select net is timed with the rest.
     - bench ``saturation``, bit-exact with the model; sign-off ``slack``
   * - 31
     - A test in the cycle after a value was formed has no stated slot or
       valid bit. Decoded from the phase, x' of slot 3 tested at phase 11
       in cell (2, 3) falls in slot 0, and after a core reset the test
       could read a stale value.
     - medium
     - Each test takes the valid bit and slot registered with the value,
       and a core reset clears both. The RTL did so; the text now says it.
     - bench ``saturation`` (a flagged matrix beside clean ones in the
       other slots) and ``core_reset``
   * - 32
     - The read-back test of an internal u' at the first row of an A pass
       was undefined: a store left at 0x800000 by the previous matrix
       would flag the next one.
     - medium
     - The test takes the operand after the select that gives zero to the
       first row, as the RTL does, and the text says so.
     - bench ``saturation`` (a flagged matrix followed by clean ones in the
       same slot)
   * - 33
     - The tested K was ambiguous (the mantissa and exponent pair, or the
       32-bit product), and the boundaries were numbered 1 to 4 where the
       schedule numbers them 0 to 3.
     - low
     - The 32-bit K is tested, and boundaries are numbered 0 to 3.
     - specification
   * - 34
     - A covariance input (trace 32768, lambda_min 1.8e-4) gives v' =
       32767.2 LSB, which rounds to 0x7FFF without saturating and is now
       counted; an element of B_k+1 at exactly -1 counts as v' in the
       next A pass.
     - medium
     - Kept and stated: the count is conservative by one code at the ends.
       The exact test would need the clamp select as one net, which the
       release 1.0 netlist does not hold (row 30), and the input lies
       within one code of a saturation that row 23 shows covariance inputs
       can reach. Closed in release 2.0: the count is exact, and this
       input raises no flag.
     - bench ``saturation`` (the input is one of its cases, with no flag)
   * - 35
     - Last iteration, ``vector.v``: read as 32 accumulation reads in one
       32-cycle span for both slots of a group, the last element of slot 1
       is read at phase 15 and the read-out starts at phase 16, so the flag
       would be sampled before that element is rounded.
     - high
     - The text did not give the order. Each slot accumulates in its own
       window (slot 1 in window 0), elements are written five cycles after
       their reads, and slot 1 is read out in phases 24 to 31, so its last
       element is written at phase 20 and the flag sampled at phase 32.
       Stated in the specification (saturation flag).
     - bench ``saturation`` and ``directed`` (``vector.v`` case in the last
       iteration), bit-exact
   * - 36
     - Retiring slot: with "the first free read-out window", slot 1's read-
       out could slip a frame, and the new matrix's flags and R pass would
       then reach the old solution.
     - high
     - A read-out window serves both slots of its group, so a read-out
       never waits. "First free" is replaced by the group's first read-out
       window.
     - bench ``saturation`` (back-to-back groups), ``backpressure``
   * - 37
     - The Q-pass factor's t (u f^2) exceeds 0x7FFFFF for most u, so
       "Q1.23" with the general rule would clamp it, and that clamp was
       neither a point nor a listed limit.
     - medium
     - t is an unsigned 24-bit value in units of 2^-23, never clamped, and
       is listed among the limits that are not points.
     - model = RTL in every bit-exact run
   * - 38
     - Flag cleared "when the read-out ends" but counted at the output
       buffer write: read literally, the counter samples a cleared flag;
       the beat that counts was not named.
     - medium
     - The read-out samples the flag with the last V row, passes it with
       the words and clears it in that cycle. The counters increment with
       the fifth beat's write.
     - bench ``saturation`` (``SAT_COUNT`` over the ring)
   * - 39
     - Which reset clears ``SAT_COUNT`` was not stated, nor what a core
       reset does to solutions waiting in the output buffer.
     - medium
     - The core reset clears the counters and discards the output buffer; a
       ring reset alone keeps them.
     - bench ``core_reset``, ``ring_reset``, ``saturation`` (core reset
       case)
   * - 40
     - Boundary 3 sends no q east, so where its q select is registered was
       not stated.
     - low
     - It is registered with the q that boundary 3 passes to the Q buffer.
     - bench ``saturation`` (``boundary.q`` cases)
   * - 41
     - "Nothing reads" the off-diagonal elements of the last B_k+1 is
       wrong: the read-out reads those rows.
     - low
     - Reworded to "nothing uses".
     - specification text
   * - 42
     - Decap stripped: the ECO stage and the ECO script start with
       remove_fillers, which removes every unlocked decap cell (the same
       class as fillers), and refill with plain fillers, so the GDS would
       hold none. Kept in the functional netlists instead, decap breaks the
       scan and reset simulations, whose cell models have none, and decap
       on every free site leaves the ECO stage's hold repair at the SRAM
       inputs no room.
     - high
     - Decap cells are placed before detailed routing and locked, fillers
       are removed by name only, the functional netlists leave decap out as
       they leave fillers and taps, the power netlist keeps it, and a share
       of free sites is left for repair.
     - layout check (decap cells in the GDS = decap cells placed by the
       route stage)
   * - 43
     - Spare flops with scan enable and scan in tied: the stitch either
       reconnects only scan in, and the scan check fails on that chain, or
       leaves the spares out of the chains, so a metal-only change must
       stitch them with hold buffers it cannot place.
     - high
     - Spare flops go in before the stitch with only D tied, scan enable on
       ``scan_en`` and clock on the tree, so the stitch, its hold buffers
       and the chain table include them.
     - scan check (every chain, spares included), layout check
   * - 44
     - Clock leaves built at the fanout limit of 32: a metal-only change
       that adds one sink breaks the limit, and a new leaf buffer breaks
       the base layers.
     - high
     - Leaves are built with clusters below the limit, and the layout check
       requires a free pin on every leaf.
     - layout check (largest leaf fanout), sign-off ``electrical``
   * - 45
     - The exact count taken from the unrounded value's upper bits is wrong
       by half an LSB at both ends (32767.5 saturates, -32768.5 does not),
       and a bench of 32767.2 and 32768.0 cannot see it.
     - high
     - Each point registers its clamp select; the bench drives edge values
       of +0.2, +0.5 and +0.7 LSB above the top and -0.3, -0.5 and -0.7 LSB
       below the bottom wherever an input reaches them.
     - bench ``saturation`` (edge cases)
   * - 46
     - DRC seeds run during closure check a GDS that is then replaced, and
       the draw depends on the GDS, so nothing drawn before the final
       layout counts.
     - medium
     - Seeds are run only on a copy of the final sign-off run's GDS and
       DEF, named by hash, and the release record shows that the clean
       clone's GDS and DEF equal that copy.
     - DRC coverage record of release 2.0
   * - 47
     - A short ``rst_n`` pulse (3 ``clk`` cycles) that the ring node never
       sees: ``acknowledge_q`` returns to 0, a falling word is never
       captured, and a write made after the release rides the next rising
       word, which is the core's first capture after the reset and is only
       armed on, so the written clear is lost.
     - high
     - ``rst_n`` must stay low for at least 5 ``ring_clk`` cycles with both
       clocks running (interface, Resets), so the ring node sees the core
       reset, drops requests while it lasts, and the first capture after the
       release always comes before a write that the ring node takes once
       ``STATUS`` bit 0 reads 1.
     - bench ``clear`` (``rst_n`` low for 5 ``ring_clk`` cycles, falling
       0 to 72 ns after a write, then a write after the release, served)
   * - 48
     - The ordering table says a clear in flight never lands after the core's
       release, while the text allowed a short pulse to delay it past the
       release, where it wipes a drop counted in the first cycles.
     - medium
     - The minimum width of row 47 removes the case, and the short-pulse
       sentence is gone.
     - bench ``clear`` (``rst_n`` with a clear in flight, then a drop right
       after release, counted)
   * - 49
     - A short ``rst_n`` pulse while the status word crosses lets the core
       reload the held word within 1 ns of the ring's capture, so a read can
       return a value that is neither before nor after an event (release 2.0
       behaviour as well).
     - medium
     - The minimum width of row 47 (5 ``ring_clk`` cycles) covers it.
     - interface, Resets; bench runs use pulses of at least 5 ``ring_clk``
       cycles
   * - 50
     - At power-up with ``rst_n`` released before the ring reset has acted,
       an undefined ring side can send a rising word with the clear bit set
       to an armed core.
     - low
     - Both resets must be held low together, with both clocks running, for
       at least 5 ``ring_clk`` cycles at power-up (interface, Power-up).
     - bench ``clear`` (power-up, then a drop right after release, counted)
   * - 51
     - A write at the edge at which a rising word takes an earlier request:
       the text left open whether it is kept or lost, and "exactly one clear"
       does not hold for it.
     - low
     - The write is kept as a request of its own (set wins over take), and
       exactly one clear is promised only for a write with no other write in
       the six ``ring_clk`` cycles before it.
     - bench ``clear`` (writes 4 cycles apart and back to back)
   * - 52
     - The ring reset rule named an internal handshake phase ("sent to the
       core"), which a testbench cannot see.
     - low
     - The rule is given in ``ring_clk`` edges: a ring reset that acts at one
       of the six edges after W may drop the clear, one acting later never
       does, and a clear never comes twice.
     - bench ``clear`` (ring reset during a clear, and with none)
   * - 53
     - ``STATUS`` bit 0 lags the core reset at assertion and release, so a
       write just after the release may be dropped, and no case covered it.
     - low
     - The lag is given (up to the fourth ``ring_clk`` edge) and a table row
       covers writes in the first cycles after release.
     - bench ``clear`` (writes after the release)
   * - 54
     - The held clear bit and the request cross to ``clk`` on spare cells,
       which a constraint naming the handshake's own flops would not cover; a
       late held bit could be sampled wrong or metastable.
     - medium
     - The crossing constraints bound every path between the clocks by clock,
       not by cell, so the spare cells' paths are bounded too; sign-off's
       ``crossings`` lists the new held bit by its spare instance under the
       qualified scheme.
     - sign-off ``crossings`` and ``constrained`` on the patched netlist
   * - 55
     - The clear must reach the reset term of 48 counter flops, more than one
       gate may drive, and the reset may be folded into each bit's logic.
     - medium
     - The layout's reset pins were traced (52 pins on three nets, 31, 7 and
       14 pins); each net's pins get a gate of their own.
     - eco/counter_reset.py on the release 2.0 netlist; equivalence of the
       patched netlist; gate-level bench ``clear`` from 0xFFFF
   * - 56
     - After a one-cycle ring reset the iteration handshake can send a word
       every ``ring_clk`` cycle, so "words every three cycles" is wrong (the
       bound only gets tighter).
     - low
     - The specification says words are never more than three ``ring_clk``
       cycles apart.
     - specification, Counter clear
   * - 57
     - The change written straight into ``rtl/``: make can no longer rebuild
       release 2.0's database from the tree, so the start check and the base
       DEF's hash fail, and the ECO rule of the requirements is broken.
     - high
     - ``rtl/``, ``flow/``, the constraints and the synthesis script stay at
       release 2.0; the change is ``eco/release-2.1.patch``, applied to a
       copy, with its own sign-off configuration (``signoff/evd_eco.toml``)
       with ``[frozen]`` and its own goals.
     - ``make start-check`` (and ``start-check-bad``), the base DEF check in
       ``make signoff``, sign-off ``frozen``
   * - 58
     - A ring reset alone clears the counters: a toggle request reset by
       ``ring_rst_n`` returns from 1 to 0, which the core takes for a new
       request.
     - high
     - The request rides the held word and counts only on a rising request,
       which a ring reset never makes.
     - bench ``clear`` (``ring_rst_n`` alone with every counter non-zero, and
       in a clear)
   * - 59
     - A clear that nobody wrote after ``rst_n``: a request in the handshake
       word when ``rst_n`` asserts is captured again after release and clears
       a drop counted in the first cycles.
     - high
     - The first capture after a core reset only arms the core; a write taken
       while ``STATUS`` bit 0 reads 0 is dropped.
     - bench ``clear`` (a drop right after release, with a clear in flight
       and with none)
   * - 60
     - Flops that no spare can build: a toggle, its own two-flop
       synchronizers and an asynchronous reset need more ring flops than the
       two spares on ``ring_clk``.
     - high
     - The scheme was mapped onto the spares before the RTL: two ring flops,
       two core flops, resets as logic on D, the handshake's own
       synchronizers reused.
     - the patch log (21 cells mapped onto spares), sign-off ``frozen``
   * - 61
     - Half of a counter not cleared: the reset enters each bit through a
       complex gate, active low on some bits and active high on others, at 52
       pins on three nets.
     - high
     - Every bit's reset pins are traced, with one gate per net and polarity,
       at most 31 loads each.
     - eco/counter_reset.py; bench ``clear`` from 0xFFFF and alternating
       bits, reading all 16 bits of each counter, on the RTL and the netlists
   * - 62
     - A patch that no spare can build: copying the counters' cones from a
       fresh synthesis asks for about 207 gates of cells that no spare has,
       and sweeping the old cones removes cells.
     - high
     - The cones stay; only their reset pins move to the new gates. Nothing
       is swept.
     - sign-off ``frozen`` (cells added, removed, resized and moved 0)
   * - 63
     - A replayed or merged clear with an edge detector on the copied bit: a
       word captured again after ``rst_n`` clears again, and two words with
       the bit in a row give one clear.
     - high
     - The core clears on each capture whose bit is set, and arms only at the
       first capture after ``rst_n``.
     - bench ``clear`` (a clear just before ``rst_n``; two writes 4
       ``ring_clk`` cycles apart)
   * - 64
     - The equivalence chain cannot pair the used spares: the layout's used
       spares keep their spare names, and a reference from the synthesis
       gives the new registers their RTL names.
     - medium
     - The reference is the synthesis of the patched RTL with the unused
       spare flops added and its new registers renamed to the spares that
       carry them (eco/reference.py).
     - sign-off ``equiv``; ``make eco-equivalence-release``
   * - 65
     - A start check that the tree fails: holding all of ``tests/`` to the
       release commit fails at once.
     - medium
     - The start check holds only the layout's inputs (``rtl/``, the
       constraints, ``flow/``, the synthesis script and hooks, and the flow's
       make files).
     - ``make start-check`` and ``make start-check-bad``
   * - 66
     - A fold that breaks the build: on a tree that already holds release
       2.1's patch, the copy that applies it again stops (the patch reports
       it as applied), so every bench target fails, and the ECO
       configuration's ``frozen`` table and zero-cell goals fail a respin.
     - high
     - The patch is folded into ``rtl/``, ``model/``, ``tb/`` and
       ``tests/``, every target runs on the tree's ``design.json``, and
       sign-off reads ``signoff/evd.toml`` again.
     - CI on a clean clone of the fold
   * - 67
     - A gate that drops a reset or a clear: with the enable on the load
       alone, ``u_obuf.rows_q`` keeps its rows through a core reset in
       mid-traffic, and a counter gated on its event misses a clear.
     - high
     - Each gate's enable is the group's load OR every synchronous reset
       that acts on it. The counters are not gated.
     - bench ``core_reset`` and ``clear``, ``make check-reset``, the
       equivalence chain from the RTL to the routed netlist
   * - 68
     - A release that cannot pass with a missed goal: a failing item under
       a pending row gives SIGNOFF OPEN, never PASS.
     - medium
     - The power goal stands in ``signoff/evd.toml``, and the release
       record quotes the verdict that its run printed.
     - the release run
   * - 69
     - Figures from defaulted activity: a trial judged with release 2.1's
       activity leaves every new net at the default.
     - medium
     - Every trial is judged by sign-off's own power check on a routed
       layout, which simulates that layout's netlist for its activity.
     - runs/power_3.0.rst (each figure names its run)
   * - 70
     - Savings looked for where none are: leakage is 1.07 mW and mostly the
       macros', the group state is already gated (0.16 mW), and the
       feedback reads are fixed by the bench.
     - medium
     - The split by unit and class comes first, and each change is chosen
       from it, with its estimate beside its measured saving.
     - runs/power_split_2.1.rst, runs/power_3.0.rst
