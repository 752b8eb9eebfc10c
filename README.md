# EVD engine

`evd` is the eigendecomposition engine of the imaging-radar SoC: a
squared-Givens QR array that returns the eigenvalues and eigenvectors of
real symmetric 4x4 covariance matrices, hardened as one flat ASAP7 block at
1.0 GHz with seven SRAM macros. Matrices arrive as four 64-bit rows on a
valid/ready stream, four matrices are in flight in a triangular systolic
array of four boundary and six internal cells, and each solution leaves as
five 64-bit beats in acceptance order. A ring node on its own 100 MHz clock
sets the iteration count (8 to 32) and reports status and counters.

![routed release 1.1 layout, drawn by make picture](doc/layout.png)

**Release 1.1** is commit abfc044. It adds the array's saturations to the saturation flag, so
that `SAT_COUNT` counts every solution whose matrix left its formats
anywhere in the array or the rescale unit (doc/interface.rst). It was made
as a functional ECO on release 1.0's routed database: the patched layout
gives SIGNOFF PASS, with `frozen` holding the ports, pins, pin order,
outline, placement and clock tree of release 1.0 but for the cells the
change adds and removes (runs/eco_saturation.rst). From a clean clone,
`make signoff` rebuilt release 1.0's layout, the ECO and the GDS, gave
SIGNOFF PASS at 1.0 GHz in both modes at every corner, and passed the
project's own checks and equivalence chain (runs/release_1.1.rst).
**Release 1.0** is
commit 0f993d7, whose RTL, bench and scripts the tree still holds; the
change is the patch `eco/release-1.1.patch`, which make applies to a copy.
Both fixed latencies hold, and the testbench measures 384 cycles per
solution.

## Targets and results

Release 1.1's figures are from its release run (`make signoff` on a
clean clone of commit abfc044, runs/release_1.1.rst), which equals the
recorded run in `runs/signoff.csv` (`signoff run --record` on commit
20ab27c), and release 1.0's from its release run (runs/release_1.0.rst),
unless the last column names another run. Paths
that touch the SRAMs and the macros' power rest on their typical-only
views and are estimates.

| target | specification | release 1.1 | release 1.0 | check |
|---|---|---|---|---|
| clock | 1.0 GHz, SS 0.63 V 100 C, 5% OCV, 30 ps setup uncertainty | setup slack +12.7 ps (func, SS), +584 ps (shift, SS) | +12.8 ps, +592 ps | `slack` |
| hold | at SS and FF, 8 ps uncertainty | +6.7 ps (FF), +21.6 ps (SS) | +6.7 ps, +23.4 ps | `slack` |
| throughput at 16 iterations | at most 384 cycles per solution | 384 | 384 | bench `+test=workload` |
| step loop | at most 96 cycles | 95, RTL assertion in every run | 95 | `bench` |
| cell loop | within the four-cycle revisit | 4, RTL assertion in every cell | 4 | `bench` |
| stream ports | 380 ps input and output delay | met, port skew 6.2 ps (func, SS) | met, 6.0 ps | `sdc`, `slack`, `clocks` |
| ring ports | 4.5 ns | met | met | `sdc`, `slack` |
| size | about 50,000 placed cells | 82,240 synthesized (sign-off netlist), 98,453 placed | 81,189, 97,225 | `size` |
| outline | rectangle, 1.6:1 tall, frozen at 25,070 um2 | unchanged: core 121.662 x 194.670 um, die 125.982 x 198.990 um (25,069 um2) | same | `goals`, `frozen` |
| utilization | 52% at the freeze | 73.1% of the core after routing | 72.6% | `placement` |
| SLVT share | at most 25% of cells | 8.5% | 8.6% | `make check-layout` |
| fanout | at most 32 | met | met | `electrical` |
| static IR drop | 3% per rail | 2.84% (19.9 mV), estimate | 2.84% | `ir` |
| power on the workload | | 54.0 mW, of which 20.2 mW macros (estimate) | 53.5 mW | `power` |
| clock tree | | skew 19.5 ps, worst slew 42.3 ps (TT); arrival per corner in doc/clock_tree.rst | 13.5 ps, 29.1 ps | `clocks`, `make clock-tree` |
| layers | M1 to M7 signals, M8 and M9 power | no signal wire on M8 or M9 | same | `routing`, `grid` |
| DRC, LVS | no error class beyond a stock block's | 0 judged markers in 200 of the die's 260 windows (the sign-off run's 52 and ten more seeds, runs/drc_coverage.rst); 60 windows, most over the macros, unchecked; LVS traced (no ASAP7 LVS deck) | 0 in 52 of 260 windows | `drc`, `lvs`, `make drc-coverage` |
| scan | 16 chains on clk, one on ring_clk, under 1,000 flops | 16 of 571 or 572 flops, one of 111; shift passes through all 17 | 566 to 567, 111 | `make check-scan` |
| reset | no control output unknown after reset | passes on the patched RTL and on the patched netlist | passes | `make check-reset` |
| coverage | 90% lines and branches | 98.9% lines, 97.9% branches | 99.0%, 97.9% | `coverage` |
| mutants | 26 of 30, 14 of 20 in control | 100% and 80% by the design's bench (90% in control with the read-count bench) | 100%, 80% | `mutants` |
| saturation flag | | every array point driven by a directed case, SAT_COUNT read over the ring bit-exact with the model | rescale unit only | bench `+test=saturation` |
| accuracy, one target | | eigenvalues within 1.1e-4, eigenvectors within 0.37 degrees at 8, 16 and 32 iterations | same | `make study` |
| accuracy, weak target | eigenvector within 3 degrees at 16 iterations | 1.03 degrees at 16, 1.30 at 32 | same | `make study` |

## Using the repository

| command | what it does |
|---|---|
| `bash .ci/run` | the CI: checks the tools it needs, then runs `make ci` |
| `make ci` | the CI steps (`tests/ci.sh`), ending with a line of passed and failed steps |
| `make function` | sign-off's lock, design and bench checks on the RTL |
| `make ci-flow` | synthesis through scan stitching, the floorplan check, equivalence and the early sign-off |
| `make finish gds views picture` | the rest of the layout, the GDS and the hand-off views in `build/flow/handoff/`, listed in its `MANIFEST.rst` |
| `make views-readback` | reads every hand-off view back with OpenROAD, OpenSTA and KLayout (runs/views.rst) |
| `make release-layout` | release 1.0's layout from the tree's own sources (`build/flow`), then the release 1.1 ECO on it, its GDS and picture (`build/eco`) |
| `make signoff` | the release layout, the whole sign-off run, the stage table, the hand-off views and the project's checks and equivalence chain |
| `make start-check` | checks that every file that builds the release 1.0 database equals commit 0f993d7's |
| `make eco-equivalence` | the equivalence chain from the patched RTL to the patched layout's netlist (runs/eco_saturation.rst) |
| `make random-start` | every bench run from random two-state starts, in Verilator and the simulator |
| `make feedback-reads` | every bench run with the count of the feedback buffers' reads against the schedule's (tb/README.rst) |
| `make stage-slack`, `make macro-slack` | the stage table and the macro slack, from the sign-off run in `build/signoff/evd` |
| `make checks` | the project's own scan, reset and layout checks (see doc/checks.rst) |
| `make study` | the numerics study of the model |

The test command is `make ci`. The project needs the installed sign-off
command `signoff` (read `signoff help`), the ASAP7 kit and the OpenROAD
flow scripts under `$FLOW_HOME`, OpenROAD, KLayout and Verilator, and the
team's synthesis, layout, simulation and equivalence tools, which are named
with their versions and the step each runs in
[tools/README.rst](tools/README.rst). Results go to `build/`.

## Documents

- [doc/specification.rst](doc/specification.rst): arithmetic, schedule, memories, clocks
- [doc/interface.rst](doc/interface.rst): ports, streams, ring registers, resets, ordering
- [doc/numerics.rst](doc/numerics.rst): the model study of the number formats
- [doc/floorplan.rst](doc/floorplan.rst): outline, macros, pins and grid
- [doc/design_review.rst](doc/design_review.rst): the review table
- [doc/integration.rst](doc/integration.rst): notes for chip integration
- [doc/pin_map.rst](doc/pin_map.rst): every pin with its edge, layer and position (generated by `make pin-map`)
- [doc/checks.rst](doc/checks.rst): the project's own checks
- [doc/stage_slack.rst](doc/stage_slack.rst): worst routed setup slack per pipeline stage, for each cell type and the rescale unit (generated by `make stage-slack`)
- [doc/clock_tree.rst](doc/clock_tree.rst): clock arrival and skew at the register and macro clock pins per corner (generated by `make clock-tree`)
- [tb/README.rst](tb/README.rst): the testbench runs
- [runs/README.rst](runs/README.rst): the table of runs and their records

## Closed and open

RTL freeze is declared again with the release 1.1 patch, at commit
57cdace, whose RTL change cites the design review, row 19. Later review
rows 23 to 34 fixed the specification of the saturation flag before and
after a trial of the ECO (doc/design_review.rst). Earlier freezes were at
00c9ced and 47ef4f1. Every later RTL change must cite a report, a review
finding or a failing test, and goes into `eco/`.

Changed from release 1.0:

- The saturation flag counts the array's saturation points (k, u and q in
  the boundaries, v, u, r and x in the internal cells) beside the rescale
  unit's, each listed by name in the specification. The array counts a
  value at an end of its format, tested in the register that holds it,
  which counts every saturation and, conservatively, a value that rounds
  exactly to an end (design review, rows 30 and 34). A covariance input
  whose leading block is nearly singular can saturate v' and is now
  counted (row 23).
- The bench drives every array point with directed inputs outside the
  covariance domain, checks the flags bit-exactly with the model and
  `SAT_COUNT` over the ring (`+test=saturation`), and counts each feedback
  buffer's reads against the schedule's counts (`make feedback-reads`).
- The layout is release 1.0's with 1,249 cells added and 21 removed, none
  moved or resized. The new flops sit on eleven new clock leaves and in the
  nearest scan chains, levelled at 571 or 572 flops.
- One clock-tree table from the sign-off run's extraction
  (doc/clock_tree.rst), and the layout check names its own clock figure
  for what it is.

Nothing is listed in `signoff/pending`. Limits of this release, which
doc/integration.rst gives in full: the abstract has supply pins on M9
only, where the grid takes power from the top, and M8 is internal to the
block's mesh; DRC has checked 200 of the die's 260 windows, and most of
the other 60 lie over the macros at the west and east edges
(runs/drc_coverage.rst); LVS was traced without an ASAP7 deck; the SRAMs have
typical-only views, so their paths and power are estimates; the TT views
are written but not signed off; and `SAT_COUNT` also counts a value that
rounds exactly to an end of its format.

The block is flat, so flat timing across a hierarchy does not apply.
