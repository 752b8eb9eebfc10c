Release 2.0
===========

Release 2.0 is commit 77cf606. A clean clone of it ran ``make signoff``
(``FLOW_THREADS=8``) from an empty build folder: synthesis of the tree's
RTL, the floorplan, scan swap, global placement, cloning, the spare stage,
the scan stitch, detailed placement, the clock tree, routing with the
decap, fill and the scripted ECO stage, the GDS, the picture and the
sign-off netlist with the spare flops, then the whole sign-off run, the
stage and clock tree tables from that run, the hand-off views and their
read-back, and the project's own checks and equivalence chain. The make
ended with exit code 0 after 44 minutes (06:35 to 07:19). Its last lines:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1448 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS evd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   FLOW wrote build/flow/stage_slack.rst with 43 stages
   CLOCK TABLE wrote doc/clock_tree.rst with 12 rows
   MANIFEST wrote build/flow/handoff/MANIFEST.rst, 22 files
   READBACK PASS: the GDS matches the abstract, the chain table the netlist, and every view reads and times
   SCAN PASS 17 chains
   RESET PASS 2999 cycles after release with every control output known
   LAYOUT 377 clock leaves, the largest with 30 loads (limit 31)
   LAYOUT decaps: 6281 in the DEF, 6281 in build/flow/decap.rpt, 6281 in build/flow/eco.gds
   LAYOUT PASS
   EQCHECK build/flow/place.v: equivalent
   SEC PASS build/flow/stitch.v is equivalent to build/flow/place.v (66 s)
   EQCHECK build/flow/eco.v: equivalent

The layout's DEF is byte for byte that of the recorded run (``eco.def``,
SHA-256 prefix f2bd1702b85f), and its GDS differs from that run's
(5d6cad2ffd0a) only in the date fields of the library and cell headers:
a record-by-record comparison of the two files found 13,440,806 records
each, of which only the BGNLIB record and 291 BGNSTR records differ. The ``record`` check found all 16 recorded figures equal,
and the stage table and the clock tree table that the run regenerated
equal the committed doc/stage_slack.rst and doc/clock_tree.rst byte for
byte (the clone's ``git status`` was clean after the run). The bad input
that ``make signoff`` runs beside the checks, a GDS with one decap cell
removed, failed as it must.

Slack against release 1.1
-------------------------

Release 1.1's figures are those of its release run (runs/release_1.1.rst),
release 2.0's those of this run.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup, 1.1 (ps)
     - setup, 2.0 (ps)
     - hold, 1.1 (ps)
     - hold, 2.0 (ps)
   * - func, SS
     - +12.7
     - +10.9
     - +21.6
     - +21.2
   * - func, TT
     - +233.7
     - +225.5
     - +12.0
     - +12.8
   * - func, FF
     - +321.3
     - +317.4
     - +6.7
     - +7.0
   * - shift, SS
     - +584.2
     - +577.2
     - +21.6
     - +21.2
   * - shift, TT
     - +701.4
     - +693.3
     - +12.0
     - +12.8
   * - shift, FF
     - +765.0
     - +758.2
     - +6.7
     - +7.0

Setup at SS ends 1.8 ps below release 1.1's. The worst path is now in the
boundary cell's stage 2, from ``u_array.u_bc4.v_2[2]`` to
``u_array.u_bc4.g_slot[0].u_value[21]``, which read +16.7 ps in release
1.1. Its data path is 892 ps, and the capture clock comes 48 ps before
the launch clock: the launch flop sits on a free-running leaf
(``clkbuf_leaf_93_clk``, 261 ps), and the capture flop behind group 0's
clock gate (``u_array.u_bc4.g_group[0].u_state_gate.u_icg``, 213 ps),
13.2 ps of which come back as reconvergence pessimism::

    Startpoint: u_array.u_bc4.v_2[2]$_DFFE_PP_
    Endpoint: u_array.u_bc4.g_slot[0].u_value[21]$_DFFE_PP_
                                 -0.0300    1.1830   clock uncertainty
                                  0.0132    1.1962   clock reconvergence pessimism
                                           0.0109   slack (MET)

The register clock pins of ``clk`` spread over 37.7 ps at SS
(doc/clock_tree.rst), against 32.1 ps in release 1.1. The tree differs
from release 1.1's in its leaves of at most 28 sinks, in the 124 spare
flops and 62 spare clock gates among its sinks, and in the bound of 30 ps
on the tree builder's own estimate of skew. Which of these widened the
spread was not traced. The worst stage of release 1.1, the
internal cell's second multiply-add cycle, reads +13.8 ps (+12.7 before).
The clamp selects that the exact count registers at the end of the
internal cell's multiply-add read +20.4 ps (stage table, saturation
flags), so they do not bind the cell loop. Hold at FF ends 0.3 ps above
release 1.1's.

Cells and area
--------------

Counted from the DEF of this run and of release 1.1's release run. Clock
cells are the tree's buffers and every clock gate of the design; spares
count every cell of the spare clusters, their clock gates and tie cells
included.

.. list-table::
   :header-rows: 1

   * - cells
     - release 1.1
     - release 2.0
   * - logic (repair and hold buffers included)
     - 98,070
     - 96,538
   * - clock tree buffers and clock gates
     - 383
     - 441
   * - spares
     - 0
     - 1,550
   * - placed cells (sign-off ``placement``)
     - 98,453
     - 98,529
   * - decap
     - 0
     - 6,281
   * - fillers
     - 209,142
     - 163,542
   * - taps
     - 2,751
     - 2,751
   * - cell area (sign-off)
     - 13,719 um2
     - 13,731 um2
   * - utilization after routing (sign-off, decap not counted)
     - 73.1%
     - 73.1%
   * - decap area
     - 0
     - 1,315 um2 (5.6% of the core)
   * - sign-off netlist cells (``size``)
     - 82,240
     - 81,469 (81,345 synthesized and 124 spare flops)

Release 1.1 carried 1,249 cells of its ECO in release 1.0's placement;
this layout places the whole RTL afresh, so its logic count is lower by
1,532 even with the 1,550 spare cells beside it.

DRC windows
-----------

The draw of sign-off's ``drc`` check follows the seed and the GDS, so the
seeds ran on a copy of the recorded run's GDS and DEF
(``build/drc20/5d6cad2ffd0a/``, named by the GDS's SHA-256 prefix), which
this run rebuilt (DEF byte for byte, GDS up to the header dates). With the
recorded run's 52 windows and seeds 1 to 21, each with its own ``--out``
and ``-j 4``, ``make drc-coverage`` counted 219 of the 260 windows checked,
with 0 judged markers in every run, and was stopped at seed 21. New windows
per readable run fell from 38 (seed 1) to 1 or 2 (seeds 17 to 20). Four
runs (seeds 7, 10, 11 and 18) passed their ``drc`` check, but the
project's coverage script could not place one window cut of each (a cut
with few small shapes, lying over a macro, whose centre fell near a window
edge), so it refused those runs rather than guess and counted none of
their windows. 41 windows stay unchecked, most over the macros at the
west and east edges. They hold 78 of the 6,281 decap cells and 50 of the
1,550 spare cells (``tests/checks/window_cells.py`` on the summary and the
DEF). The item stays open.

Not run
-------

A dynamic drop analysis, a metal-only change from a real RTL change
(runs/metal_only_trial.rst tried a hand-written patch), and sign-off of
the TT corner were not run.
