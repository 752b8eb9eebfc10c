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

**Status:** the whole sign-off run gives SIGNOFF PASS at 1.0 GHz in both
modes at every corner, both fixed latencies hold, and the testbench
measures 384 cycles per solution. A weakness of the number format and a
gap in the proof of the cloned registers stay open (see the last
section).

## Targets and results

Figures are from the sign-off run `signoff run signoff/evd.toml --record`
on the layout that `make` builds from commit 1b97a03 (RTL frozen at
47ef4f1), recorded in `runs/signoff.csv`, unless the last column names
another run. Paths that touch the SRAMs and the macros' power rest on
their typical-only views and are estimates.

| target | specification | measured | check |
|---|---|---|---|
| clock | 1.0 GHz, SS 0.63 V 100 C, 5% OCV, 30 ps setup uncertainty | setup slack +6.6 ps (func, SS), +551 ps (shift, SS) | `slack` |
| hold | at SS and FF, 8 ps uncertainty | +5.9 ps (FF), +23.0 ps (SS) | `slack` |
| throughput at 16 iterations | at most 384 cycles per solution | 384 | bench `+test=workload` |
| step loop | at most 96 cycles | 95, RTL assertion in every run | `bench` |
| cell loop | within the four-cycle revisit | 4, RTL assertion in every cell | `bench` |
| stream ports | 380 ps input and output delay | met, port skew 7.4 ps | `sdc`, `slack`, `clocks` |
| ring ports | 4.5 ns | met | `sdc`, `slack` |
| size | about 50,000 placed cells | 66,964 synthesized, 74,943 placed (runs/sizing.rst) | `size` |
| outline | rectangle, 1.6:1 tall | core 121.662 x 194.670 um (1.600), die 125.982 x 198.990 um | doc/floorplan.rst |
| utilization at the floorplan | 52% | 52.0% at the floorplan, 58.8% placed | floorplan report, `placement` |
| SLVT share | at most 25% of cells | 14.1% | `make check-layout` |
| fanout | at most 32 | met | `electrical` |
| static IR drop | 3% per rail | 2.77% (19.4 mV), estimate: macros by typical views and the specification's figures | `ir` |
| power on the workload | | 49.3 mW, of which 20.2 mW macros (estimate) | `power` |
| clock tree | | insertion 228 ps, skew 18.4 ps, slew 32.4 ps at typical | `clocks` |
| layers | M1 to M7 signals, M8 and M9 power | no signal wire on M8 or M9 | `routing`, `grid` |
| DRC, LVS | no error class beyond a stock block's | 0 violations; LVS traced (no ASAP7 LVS deck) | `drc`, `lvs` |
| scan | 16 chains on clk, one on ring_clk, under 1,000 flops | 16 of 446 to 447 flops, one of 111; shift passes through all 17 | `make check-scan` on `final.v` |
| reset | no control output unknown after reset | passes on the RTL and on `final.v` | `make check-reset` |
| coverage | 90% lines and branches | 99.5% lines, 98.7% branches | `coverage` |
| mutants | 26 of 30, 14 of 20 in control | 100% and 85% | `mutants` |

## Using the repository

| command | what it does |
|---|---|
| `bash .ci/run` | the CI: checks the tools it needs, then runs `make ci` |
| `make ci` | the CI steps (`tests/ci.sh`), ending with a line of passed and failed steps |
| `make function` | sign-off's lock, design and bench checks on the RTL |
| `make ci-flow` | synthesis through scan stitching, the floorplan check, equivalence and the early sign-off |
| `make finish gds views picture` | the rest of the layout, the GDS and the hand-off views in `build/flow/handoff/`, listed in its `MANIFEST.rst` |
| `make views-readback` | reads every hand-off view back with OpenROAD, OpenSTA and KLayout (runs/views.rst) |
| `make signoff` | the whole sign-off run on the built layout |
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
- [tb/README.rst](tb/README.rst): the testbench runs
- [runs/README.rst](runs/README.rst): the table of runs and their records

## Closed and open

RTL freeze is declared at commit 47ef4f1. Every later RTL change must
cite a report, a review finding or a failing test.

Closed since the freeze: the bench runs from random two-state starts
(`make random-start`, eight seeds in each simulator, in CI); the RTL
assertions arm only once each domain's synchronized reset has been seen.

Open, and listed in `signoff/pending`:

- The diagonal shift mu = 2^-4 slows the separation of a weak target from
  the noise (design review, row 12). For eigenvalues 0.985, 0.010, 0.0025,
  0.0025 the weak target's eigenvector is 73.5 degrees off at 16 iterations
  and 40.8 at 32 in the model study. A block exponent for each U row,
  which would allow mu near 2^-8, is not designed yet.
- The register copies of the clone stage are folded into their originals
  by a structural check before the equivalence proof (runs/equivalence.rst),
  so the copies themselves are not proved by the checker.

The block is flat, so flat timing across a hierarchy does not apply.
