Release 2.1
===========

Release 2.1 is commit 11423f7. A clean clone of it ran ``make signoff``
(``FLOW_THREADS=8``) from an empty build folder: the start check, release
2.0's layout from the tree's own sources and scripts, the check of its DEF
against release 2.0's, the patched copy of the sources and their
synthesis, the reference netlist, the metal-only patch on spares, the GDS
and the picture, the whole sign-off run of ``signoff/evd_eco.toml``, the
stage and clock tree tables, the slack of the new paths, the hand-off views
with the spare table and their read-back, and the project's own checks and
equivalence chain. The make ended with exit code 0 after 98 minutes
(21:39 to 23:17), beside a CI run and DRC seeds. Its lines:

.. code-block:: text

   START the release 2.0 layout inputs equal those of commit 77cf606
   FLOW route drc_violations 0
   BASE the rebuilt release 2.0 DEF is release 2.0's (f2bd1702b85f...)
   FLOW metal-only change: 21 new cells mapped onto spares
   FLOW patch start cells moved or resized: 0
   FLOW patch touched 44 nets
   PASS  frozen       7 of 7 items passed, 452 s
   PASS  equiv        6 of 6 items passed, 1710 s
   PASS  gatesim      22 of 22 items passed, 2629 s
   PASS  mutants      2 of 2 items passed, 2951 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS evd: 30 passed; not applicable: antenna, rebuilt, levels, faults
   FLOW wrote build/eco/stage_slack.rst with 43 stages
   CLOCK TABLE wrote doc/clock_tree.rst with 12 rows
   FLOW wrote 21 used spares into build/eco/new_paths_SS.rpt
   SPARE TABLE 21 spares used (4 flop, 17 gate), 1405 rows left
   MANIFEST wrote build/eco/handoff/MANIFEST.rst, 22 files
   READBACK PASS: the GDS matches the abstract, the chain table the netlist, and every view reads and times
   SCAN PASS 17 chains
   RESET PASS 2999 cycles after release with every control output known
   LAYOUT 377 clock leaves, the largest with 30 loads (limit 31)
   LAYOUT PASS
   EQCHECK build/eco/synthesis/evd.v: equivalent
   EQCHECK build/eco/copies/single.v: equivalent

The clean clone's patched DEF is byte for byte that of the recorded run
(SHA-256 prefix 25dd81ce7dcc), and its rebuilt release 2.0 DEF is release
2.0's. The ``record`` check found all 16 recorded figures equal. The stage
and clock tree tables that the run regenerated differ from release 2.0's
by 0.1 ps at most, except the boundary cell's saturation flags stage
(+370.5 ps against +403.6 ps); they are committed as release 2.1's.

The half-used spare bad inputs (a used gate and a used flop put back on a
tie) failed the scan, reset and layout checks as they must. One fault of
that commit's make: the layout check counted the decap in release 2.0's
GDS, not the patched one. A later commit names the patched GDS, and
``make check-layout`` on it read ``LAYOUT decaps: 6281 in the DEF, 6281
in build/flow/decap.rpt, 6281 in build/eco/patch.gds`` and passed.

CI on a clean clone of 11423f7 ran 15 steps, 15 passed, in about 37
minutes beside this release run (not timed alone).

The frozen figures
------------------

From the sign-off run's ``frozen`` check and goals (``report.json``):

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells added, removed, resized, moved
     - 0, 0, 0, 0
   * - nets rerouted
     - 44
   * - kept
     - ports, pins, pin order, outline, placement, base layers (every cell,
       fillers, decap and taps included, in its place), clock tree

Spares used
-----------

Each spare's distance is from the centre of the placed cells that the new
cell connects to, as the patch log gives it.

.. list-table::
   :header-rows: 1

   * - spare
     - carries
     - um
   * - ``spare_ring_2_0_and4x1_0``
     - address 0x06 decode
     - 2.5
   * - ``spare_ring_2_0_and2x2_1``
     - consumed write
     - 2.9
   * - ``spare_ring_2_0_and2x2_0``
     - write to ``CLEAR``
     - 3.0
   * - ``spare_ring_2_0_or2x2_0``, ``spare_ring_2_0_invx1_1``
     - ring reset or core in reset, and its inverse
     - 7.9, 6.7
   * - ``spare_rescale_2_1_nor2x1_0``, ``spare_rescale_2_1_nor2x1_1``
     - rising word takes the request; request kept
     - 11.1, 12.0
   * - ``spare_ring_2_0_oa22x2_0``, ``spare_ring_2_0_flop_1``
     - ``clear_request_q`` and its next state
     - 7.8, 9.5
   * - ``spare_ring_2_0_invx1_2``, ``spare_rescale_2_1_invx1_1``
     - request and held bit, true
     - 12.4, 10.4
   * - ``spare_ring_2_0_ao22x1_0``, ``spare_ring_2_0_flop_0``
     - ``held_clear_q`` and its next state
     - 12.7, 12.8
   * - ``spare_rescale_2_1_invx1_0``, ``spare_rescale_2_1_oa22x2_0``,
       ``spare_rescale_2_1_flop_0``
     - ``clear_armed_q``
     - 7.8, 10.7, 11.5
   * - ``spare_rescale_2_1_and4x1_0``, ``spare_rescale_3_0_flop_0``
     - ``clear_q`` and its next state
     - 7.8, 22.3
   * - ``spare_rescale_2_1_and2x2_0``, ``spare_ring_2_0_nand2x1_0``,
       ``spare_rescale_3_0_and2x2_1``
     - the counters' gated reset (7, 14 and 31 pins)
     - 10.9, 17.9, 17.0

Slack of the new paths
----------------------

``make new-paths`` on the sign-off run, worst setup and hold slack into
the inputs and from the output of each used spare, in ps (functional mode).

.. list-table::
   :header-rows: 1

   * - spare
     - setup SS
     - hold SS
     - hold FF
   * - ``spare_ring_2_0_*`` gates and flops (ring domain)
     - +5,118 or more
     - +123 or more
     - +35.3 or more
   * - ``spare_ring_2_0_flop_0`` to ``clear_q``'s AND4 (the crossing)
     - +735.5
     - +91.7
     - +35.3
   * - ``spare_rescale_2_1_flop_0`` (``clear_armed_q``, its own loop)
     - +678.6
     - +70.4
     - +25.5
   * - ``spare_rescale_3_0_flop_0`` (``clear_q``) into the counters
     - +539.0 (through the gated reset)
     - +93.1
     - +42.0

The worst setup and hold of the design are release 2.0's, +10.9 ps (func,
SS) and +7.0 ps (FF), on the same paths, so no slack ended below release
2.0's. The crossing from ``held_clear_q`` is bounded by the constraints'
1,000 ps between the clocks and passes sign-off's ``crossings`` as a
qualified scheme.

DRC
---

The seeds ran on a copy of the recorded run's GDS and DEF
(``build/drc21/5b4be70fd2ad``, named by the GDS's SHA-256 prefix; the DEF's
is 25dd81ce7dcc, the same as the clean clone's) with a copy of the
configuration that names them, counting the recorded run's 52 windows:

.. code-block:: text

   DRC COVERAGE sign-off: 52 windows, 0 judged markers, 27026 stock markers; 52 windows checked so far
   DRC COVERAGE seed-1: 52 windows, 0 judged markers, 27629 stock markers; 90 windows checked so far
   DRC COVERAGE seed-2: 52 windows, 0 judged markers, 27540 stock markers; 121 windows checked so far
   DRC COVERAGE seed-3: 52 windows, 0 judged markers, 29396 stock markers; 145 windows checked so far
   DRC COVERAGE FAIL 115 of 260 windows unchecked

So far 145 of the die's 260 windows are checked with no judged marker,
and 115 are not. Each seed took 15 to 25 minutes beside the release run,
so the seeds did not reach the whole die before this record. The unchecked
windows, numbered row by row from the south-west corner as the coverage
script numbers them:

.. code-block:: text

   0 1 2 5 8 10 13 14 15 16 21 22 24 25 26 27 28 30 31 38 39 40 43 48 52 53 59 64 65 66 67 74 75 78 79 80
   85 90 91 92 93 100 104 105 107 109 110 111 118 119 120 124 125 127 132 138 139 141 143 149 152 154 155
   156 157 159 167 168 169 170 173 175 176 180 181 182 183 184 187 189 194 195 196 197 198 199 205 207 208
   213 214 217 218 220 221 222 223 225 228 231 232 233 234 235 236 242 246 247 248 250 251 254 257 258 259

The metal-only change touched 44 nets near the ring node and the rescale
clusters, so release 2.0's checked windows do not carry over to this GDS.

Four of the unchecked windows, 5, 30, 31 and 67, hold nets that the
metal-only change rewired (at the ring node's spare cluster and the
counters). Sign-off draws a seed's windows from a hash of the design's
name, the seed and the window, weighted by the window's signal wires, so
the seeds that rank those four windows first could be chosen ahead: seed
1151 ranks windows 5, 30 and 31 among its first dozen, and seed 1263 ranks
window 67 third. Run later on the same copy (``make drc-coverage
SIGNOFF_CONFIG=build/drc21/evd.toml DRC_SIGNOFF_OUT=build/drc21/record
DRC_COVERAGE=build/drc21/5b4be70fd2ad/coverage DRC_JOBS=3 DRC_SEEDS="1 2 3
1151 1263 372"``, the recorded run's drc folder copied to
``build/drc21/record``):

.. code-block:: text

   DRC COVERAGE seed-1151: 52 windows, 0 judged markers, 28910 stock markers; 164 windows checked so far
   DRC COVERAGE seed-1263: 52 windows, 0 judged markers, 27426 stock markers; 176 windows checked so far
   DRC COVERAGE seed-372: 52 windows, 0 judged markers, 27198 stock markers; 186 windows checked so far
   DRC COVERAGE FAIL 74 of 260 windows unchecked

Seed 1151 checked windows 5, 30 and 31, and seed 1263 window 67, each
with no judged marker, so every window that the change rewired is now
checked. 186 of the 260 windows are checked with no judged marker; 74 are
not, most of them over the macros, whose few wires make the draw pick
them rarely:

.. code-block:: text

   0 1 2 13 14 21 25 26 27 28 38 40 43 52 53 59 64 65 66 75 78 79 85 91 92 93 100 104 105 118 124 125 132
   141 152 154 155 156 157 167 168 169 170 173 175 180 181 182 183 187 189 194 195 196 205 207 208 213 217
   218 220 221 222 223 232 233 234 235 236 246 247 248 257 259

A seventh seed (832) was stopped unfinished once the four windows were
checked, to free the machine for release 3.0.

The coverage script now reads the four seed runs of release 2.0 that it
refused (seeds 7, 10, 11 and 18 on a copy of release 2.0's GDS, 0d18ee4fc579,
whose DEF is f2bd1702b85f): each cut over a macro holds a few hundred
shapes on one side of its window and the nearest tap cell, so the old
locator's centre of the shapes fell on a window edge. The script now
places a cut by its V1 and higher shapes in the one window whose box,
grown by the cut margin, touches them all. Re-run, the four seeds count 52
windows each (149 distinct), with 0 judged markers. Recomputing release 2.0's window draw from a seed
run's own record, not a coverage run, gives 224 of its 260 windows
checked. ``make drc-cut-bad``
refuses a cut moved outside the die, a truncated cut and a cut with one
shape moved away, each with its own message.
