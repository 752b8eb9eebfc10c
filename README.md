# EVD engine

`evd` is the eigendecomposition engine of the imaging-radar SoC: a
squared-Givens QR array that returns the eigenvalues and eigenvectors of
real symmetric 4x4 covariance matrices, hardened as one flat ASAP7 block at
1.0 GHz with seven SRAM macros. Matrices arrive as four 64-bit rows on a
valid/ready stream, four matrices are in flight in a triangular systolic
array of four boundary and six internal cells, and each solution leaves as
five 64-bit beats in acceptance order. A ring node on its own 100 MHz clock
sets the iteration count (8 to 32) and reports status and counters.

![routed layout, drawn by make picture](doc/layout.png)

**Release 1.0** is commit 0f993d7. From a clean clone, `make signoff`
rebuilt the layout to GDS, gave SIGNOFF PASS at 1.0 GHz in both modes at
every corner, and passed the project's own checks (runs/release_1.0.rst).
Both fixed latencies hold, and the testbench measures 384 cycles per
solution. The RTL is that of commit 00c9ced, in the outline frozen with
the RTL. The number format now separates a weak target from
the noise (1.03 degrees at 16 iterations), and no item stays open (see the
last section).

## Targets and results

Figures are from the release run's sign-off (`make signoff` on commit
0f993d7, runs/release_1.0.rst), which equals the recorded run in
`runs/signoff.csv` (runs/closure_signoff.rst), unless the last column names
another run. Paths that touch the SRAMs and the macros'
power rest on their typical-only views and are estimates.

| target | specification | measured | check |
|---|---|---|---|
| clock | 1.0 GHz, SS 0.63 V 100 C, 5% OCV, 30 ps setup uncertainty | setup slack +12.8 ps (func, SS), +592 ps (shift, SS) | `slack` |
| hold | at SS and FF, 8 ps uncertainty | +6.7 ps (FF), +23.4 ps (SS) | `slack` |
| throughput at 16 iterations | at most 384 cycles per solution | 384 | bench `+test=workload` |
| step loop | at most 96 cycles | 95, RTL assertion in every run | `bench` |
| cell loop | within the four-cycle revisit | 4, RTL assertion in every cell | `bench` |
| stream ports | 380 ps input and output delay | met, port skew 6.0 ps | `sdc`, `slack`, `clocks` |
| ring ports | 4.5 ns | met | `sdc`, `slack` |
| size | about 50,000 placed cells | 81,189 synthesized, 97,225 placed (runs/sizing.rst, runs/number_format.rst) | `size` |
| outline | rectangle, 1.6:1 tall, frozen at 25,070 um2 | core 121.662 x 194.670 um (1.600), die 125.982 x 198.990 um (25,069 um2) | `goals`, doc/floorplan.rst |
| utilization at the floorplan | 52% at the freeze | 61.1% of the frozen core at the floorplan, 72.6% after routing | floorplan report, `placement` |
| SLVT share | at most 25% of cells | 8.6% | `make check-layout` on `eco.def` |
| fanout | at most 32 | met | `electrical` |
| static IR drop | 3% per rail | 2.84% (19.9 mV), estimate: macros by typical views and the specification's figures | `ir` |
| power on the workload | | 53.5 mW, of which 20.2 mW macros (estimate) | `power` |
| clock tree | | mean arrival 247 ps (SS), skew 13.5 ps, slew 29.1 ps (TT); at SS the register clock pins see 235 to 260 ps, per corner in doc/clock_tree.rst | `clocks`, `make clock-tree` |
| layers | M1 to M7 signals, M8 and M9 power | no signal wire on M8 or M9 | `routing`, `grid` |
| DRC, LVS | no error class beyond a stock block's | 0 violations in the 52 of 260 windows that the check samples, and in 184 of 260 over six more seeds (runs/drc_coverage.rst); LVS traced (no ASAP7 LVS deck) | `drc`, `lvs`, `make drc-coverage` |
| scan | 16 chains on clk, one on ring_clk, under 1,000 flops | 16 of 566 to 567 flops, one of 111; shift passes through all 17 | `make check-scan` on `eco.v` |
| reset | no control output unknown after reset | passes on the RTL and on `eco.v` | `make check-reset` |
| coverage | 90% lines and branches | 99.0% lines, 97.9% branches | `coverage` |
| mutants | 26 of 30, 14 of 20 in control | 100% and 80% (survivors in tb/README.rst) | `mutants` |
| accuracy, one target | | eigenvalues within 1.1e-4, eigenvectors within 0.37 degrees at 8, 16 and 32 iterations | `make study` |
| accuracy, weak target | eigenvector within 3 degrees at 16 iterations | 1.03 degrees at 16, 1.30 at 32 (eigenvalues 0.985, 0.010, 0.0025, 0.0025) | `make study` |

## Using the repository

| command | what it does |
|---|---|
| `bash .ci/run` | the CI: checks the tools it needs, then runs `make ci` |
| `make ci` | the CI steps (`tests/ci.sh`), ending with a line of passed and failed steps |
| `make function` | sign-off's lock, design and bench checks on the RTL |
| `make ci-flow` | synthesis through scan stitching, the floorplan check, equivalence and the early sign-off |
| `make finish gds views picture` | the rest of the layout, the GDS and the hand-off views in `build/flow/handoff/`, listed in its `MANIFEST.rst` |
| `make views-readback` | reads every hand-off view back with OpenROAD, OpenSTA and KLayout (runs/views.rst) |
| `make signoff` | the layout to GDS through the ECO stage, the whole sign-off run, the stage table, the hand-off views and the project's checks |
| `make random-start` | every bench run from random two-state starts, in Verilator and the simulator |
| `make stage-slack`, `make macro-slack` | the stage table and the macro slack, from the sign-off run in `build/signoff/evd` |
| `make clock-tree` | the clock arrival table of doc/clock_tree.rst, from the same run |
| `make drc-coverage` | sign-off's sampled DRC with one seed after another until every window of the die is checked (doc/checks.rst) |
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

RTL freeze is declared again at commit 00c9ced, after the number format
was changed for weak targets (design review, row 12). The first freeze was
at 47ef4f1. Every later RTL change must cite a report, a review finding or
a failing test.

Closed since the first freeze:

- A weak target beside a strong one is separated from the noise: U is held
  in Q1.23, B = 31/32 A + 2^-7 I, the Q pass divides by exactly u f, and Q
  and V are held in Q2.14 (doc/numerics.rst, runs/number_format.rst).
- The bench runs from random two-state starts (`make random-start`, eight
  seeds in each simulator, in CI); the RTL assertions arm only once each
  domain's synchronized reset has been seen.
- The floorplan takes the frozen outline as fixed numbers, and the stage
  table and the macro clock figures come from the sign-off run's own
  extraction (`make stage-slack`, `make macro-slack`).

- The clone stage's register copies are proved by a sequential
  equivalence check of the stitched netlist against the netlist before
  cloning, chained to the proofs of that netlist against the RTL and of the
  routed netlist against the stitched one (`make equivalence`,
  runs/equivalence.rst).

- The hand-off views (`make views`, listed in `build/flow/handoff/MANIFEST.rst`)
  were read back with OpenROAD, OpenSTA and KLayout on the release layout
  (`make views-readback`, runs/views.rst).

Nothing is listed in `signoff/pending`. Limits of this release, which
doc/integration.rst gives in full: the abstract has supply pins on M9
only, where the grid takes power from the top, and M8 is internal to the
block's mesh; DRC has checked 184 of the die's 260 windows, and not those
over the macros at the west and east edges (runs/drc_coverage.rst); LVS
was traced without an ASAP7 deck; the SRAMs have
typical-only views, so their paths and power are estimates; and the TT
views are written but not signed off.

The block is flat, so flat timing across a hierarchy does not apply.
