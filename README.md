# EVD engine

`evd` is the eigendecomposition engine of the imaging-radar SoC: a
squared-Givens QR array that returns the eigenvalues and eigenvectors of
real symmetric 4x4 covariance matrices, hardened as one flat ASAP7 block at
1.0 GHz with seven SRAM macros. Matrices arrive as four 64-bit rows on a
valid/ready stream, four matrices are in flight in a triangular systolic
array of four boundary and six internal cells, and each solution leaves as
five 64-bit beats in acceptance order. A ring node on its own 100 MHz clock
sets the iteration count (8 to 32) and reports status and counters.

![routed release 3.0 layout, drawn by make picture](doc/layout.png)

**Release 3.0** is commit 83b7535, a full layout of the tree's RTL, which
is release 2.1's with 42 clock gates added to the rescale unit and the
output buffer for power (doc/specification.rst, Clock gating). On the
workload it draws 48.1 mW against release 2.1's 54.3 mW (11% less;
runs/power_3.0.rst), with the function bit for bit release 2.1's under the
locked testbench. From a clean clone, `make signoff` built the layout and
gave SIGNOFF PASS at 1.0 GHz in both modes at every corner, with the power
goal of 48.9 mW met (runs/release_3.0.rst). The layout holds the release
plan's 62 spare clusters and 19.9 pF of decap at SS, which an earlier
layout of the same RTL (commit c0a49a7, 61 clusters and 17.2 pF) missed;
`tb/pending` lists nothing.

**Release 2.1** is commit 11423f7, release 2.0's routed layout with the
`CLEAR` register (ring address 0x06, doc/interface.rst) added in the metal
layers alone, on 21 of the spare cells that release 2.0 placed
(runs/release_2.1.rst, runs/eco_clear.rst).

**Release 2.0** is commit 77cf606, a full layout with spare cells for a
metal-only change, locked decap cells, and an exact `SAT_COUNT`
(runs/release_2.0.rst).

Releases 2.1, 2.0, 1.1 (commit abfc044) and 1.0 (commit 0f993d7) are built
from their own commits: check out the commit and run its own `make
signoff`.

## Targets and results

Release 3.0's figures are from its recorded sign-off run (`signoff run
signoff/evd.toml --record` on the layout of commit 83b7535,
`runs/signoff.csv`) and its release run from a clean clone of that commit
(runs/release_3.0.rst), which rebuilt the same DEF. Release 2.1's are
from its own record and release run (runs/release_2.1.rst). The last
column names the check. Paths that touch the SRAMs and the macros' power
rest on their typical-only views and are estimates.

| target | specification | release 3.0 | release 2.1 | check |
|---|---|---|---|---|
| clock | 1.0 GHz, SS 0.63 V 100 C, 5% OCV, 30 ps setup uncertainty | setup slack +8.2 ps (func, SS), +577 ps (shift, SS); the worst setup path meets a capture leaf 35 ps early, and the tree after placement was 9.6 ps worse than the earlier layout's (runs/release_3.0.rst) | +10.9 ps (func, SS), +577 ps (shift, SS) | `slack` |
| hold | at SS and FF, 8 ps uncertainty | +6.0 ps (FF, a scan input port into the ring reset synchronizer between two `ring_clk` leaves 5.6 ps apart), +24.0 ps (SS) | +7.0 ps (FF), +21.2 ps (SS) | `slack` |
| power on the workload | at most 48.9 mW (release plan: 10% below release 2.1) | 48.1 mW: macros 20.2 (estimate), clock 4.2, sequential 9.7, combinational 14.0; leakage 1.06 mW at TT, 2.14 mW at SS | 54.3 mW: macros 20.2, clock 5.6, sequential 12.9, combinational 15.7; leakage 1.07 mW at TT, 2.22 mW at SS | `power`, `goals`, `make power-ss` |
| throughput at 16 iterations | at most 384 cycles per solution | 384 | 384 | bench `+test=workload` |
| step loop | at most 96 cycles | 95, RTL assertion in every run | 95 | `bench` |
| cell loop | within the four-cycle revisit | 4, RTL assertion in every cell | 4 | `bench` |
| stream ports | 380 ps input and output delay | met, port skew 6.3 ps | met, port skew 5.6 ps | `sdc`, `slack`, `clocks` |
| ring ports | 4.5 ns | met | met | `sdc`, `slack` |
| size | about 50,000 placed cells | 81,901 synthesized (with the spare flops), 100,591 placed (spares included; decap, fillers and taps not) | 81,548 in the reference, 98,529 placed | `size` |
| outline | rectangle, 1.6:1 tall, frozen at 25,070 um2 | unchanged: die 125.982 x 198.990 um | unchanged | `placement` |
| utilization | 52% at the freeze | 73.8% | 73.1% | `placement` |
| SLVT share | at most 25% of cells | 8.3% (make check-layout on the routed layout) | 9.8% | `make check-layout` |
| fanout | at most 32 | met; every clock leaf keeps a free pin | met | `electrical`, `make check-layout` |
| static IR drop | 3% per rail | 2.82% (19.7 mV), estimate | 2.86% (20.0 mV), estimate | `ir` |
| clock tree |  | skew 16.3 ps, worst slew 29.6 ps (TT); register spread 32.7 ps at SS (release 2.0: 37.7 ps), latest behind a new gate in the rescale unit, one gate deeper than a free-running leaf (`make clock-extremes`) | skew 22.5 ps, worst slew 25.2 ps (TT) | `clocks`, `make clock-tree` |
| clock gates |  | 72 ICG cells, 42 new in the rescale unit and the output buffer, each with `scan_en` as test enable | 30 | `equiv`, `make check-scan` |
| layers | M1 to M7 signals, M8 and M9 power | no signal wire on M8 or M9 | no signal wire on M8 or M9 | `routing`, `grid` |
| DRC, LVS | no error class beyond a stock block's | 0 judged markers in all 260 of the die's windows (the recorded run's 52 and 15 seeds chosen ahead by their draw, on a copy of its GDS; runs/release_3.0.rst); LVS traced (no ASAP7 LVS deck) | 0 judged markers in 186 of 260 windows, every window that the metal change rewired among them; LVS traced | `drc`, `lvs`, `make drc-coverage` |
| scan | 16 chains on clk, one on ring_clk, under 1,000 flops | 16 chains of 581 or 582 flops, one of 117, the 124 spare flops included; shift passes through all 17 | chain table unchanged; shift passes through all 17 | `make check-scan` |
| reset | no control output unknown after reset | passes on the RTL and the routed netlist, every control output known 2,999 cycles after release | passes on the patched RTL and netlist | `make check-reset` |
| coverage | 90% lines and branches | 98.9% lines, 97.1% branches | 98.9% lines, 97.9% branches | `coverage` |
| mutants | 26 of 30, 14 of 20 in control | 100% and 95% in control | 100% and 90% in control | `mutants` |
| spare cells |  | 62 clusters: 1,240 gates, 124 scan flops, 62 clock gates, within 30.2 um of every unit's registers; the layout check fails below 62 | 21 used; 1,223 gates, 120 flops, 62 clock gates left | `make check-layout`, `evd_spares.txt` |
| decap | no less than release 2.0's 18.2 pF at SS | 6,618 cells, 19.86 pF at SS; the layout check fails below 18.24 pF | 6,281 cells, 18.2 pF at SS | `make check-layout`, doc/floorplan.rst |
| counter clear | | as release 2.1, now in `rtl/`; bench `+test=clear` on the RTL and both netlists | `CLEAR` at 0x06 | bench `+test=clear`, `gatesim` |
| accuracy, weak target | eigenvector within 3 degrees at 16 iterations | same RTL arithmetic: 1.03 degrees at 16, 1.30 at 32 | same | `make study` |

## Using the repository

| command | what it does |
|---|---|
| `bash .ci/run` | the CI: checks the tools it needs, then runs `make ci` |
| `make ci` | the CI steps (`tests/ci.sh`), ending with a line of passed and failed steps |
| `make function` | sign-off's lock, design and bench checks on the RTL |
| `make ci-flow` | synthesis through scan stitching, the floorplan check, equivalence and the early sign-off |
| `make finish gds views picture` | the rest of the layout, the GDS and the hand-off views in `build/flow/handoff/`, listed in its `MANIFEST.rst` |
| `make views-readback` | reads every hand-off view back with OpenROAD, OpenSTA and KLayout (runs/views.rst) |
| `make layout` | the layout of the tree's RTL to the ECO stage, its GDS and picture, and the sign-off netlist with the spare flops (`build/flow`) |
| `make signoff` | the layout, the whole sign-off run of `signoff/evd.toml`, the stage and clock tables, the hand-off views and their read-back, and the project's checks and equivalence chain |
| `make equivalence` | the equivalence chain from the RTL to the routed netlist |
| `make power-split` | the power of a sign-off run by unit and class (runs/power_split_3.0.rst) |
| `make power-ss` | sign-off's power check at SS on the same layout, for leakage |
| `make drc-coverage` | sign-off's sampled DRC with further seeds until every window is checked (runs/drc_coverage.rst) |
| `make decap-cells` | the decap and logic cell capacitance and leakage table from ngspice (doc/decap_cells.rst) |
| `make eco-layout ECO_CHANGED=...` | a functional ECO of a changed RTL on a routed database, outside the default build (tools/eco.mk, eco/) |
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

RTL freeze is declared again at commit 07a2a58, whose RTL change (42 clock
gates in the rescale unit and the output buffer) cites release 2.1's
sign-off power table in each gate's comment (runs/power_split_2.1.rst).
Rows 66 to 70 of the design review record the cases of the release plan.
The freeze before it was at commit 518f0f2 (release 2.1, rows 47 and 57
to 65), and before that at 0b392b4, 57cdace, 00c9ced and 47ef4f1. Every
later RTL change must cite a report, a review finding or a failing test.

Changed from release 2.1:

- One RTL in the tree again: release 2.1's patch is folded into `rtl/`,
  `model/`, `tb/` and `tests/`, the bench equals the locked one, and
  `make signoff` lays the tree out from scratch. The ECO tools stay in
  `eco/`.
- The rescale unit's factor, Q collection and Q factor registers, its
  square root's and column multipliers' stages and the output buffer's
  rows, queue, completion and write data are clocked through 42 new
  gates. Each gate's enable covers every reset that acts on its registers.
  Power fell from 54.3 to 48.1 mW, most of it in the rescale unit and the
  output buffer (runs/power_split_3.0.rst, runs/power_3.0.rst).
- The spare stage places a fixed 62 clusters in the tiles with the most
  registers, and the decap fills 55% of each gap beside the clock tree,
  the registers and the macros; the layout check fails below 62 clusters
  or 18.24 pF at SS (doc/floorplan.rst).
- DRC: the recorded run and 15 seeds chosen ahead by their draw checked
  all 260 windows of the release GDS with no judged marker
  (runs/release_3.0.rst).
- CI runs the random starts and the read counts no longer; `make signoff`
  does. CI took 21.8 minutes alone on a clean clone, 1.8 over the
  release plan's 20, most of it in the flow step (runs/release_3.0.rst).

Open: `tb/pending` lists nothing. Setup slack at SS is +8.2 ps and hold
at FF +6.0 ps, 2.7 and 1.0 ps below release 2.1's; the first loss comes
with the clock tree of the rebuilt placement, the second with two leaves
of the `ring_clk` tree (runs/release_3.0.rst). Gating the array cells'
enabled registers measured 44.6 mW on a trial layout but missed setup by
2.5 ps in the flow, and is not in this release. CI takes 21.8 minutes
alone, above the release plan's 20. The vector
accumulator and the deskew lines are not gated. LVS was traced without an
ASAP7 deck; the SRAMs have typical-only views, so their paths and power
are estimates; the TT views are written but not signed off; the abstract
has supply pins on M9 only; the decap covers 4% of a clock edge's charge
and no dynamic drop analysis was run; two clear mutants survive the
bench, which cannot see their effect at the ports; and in 39 of the 45
saturation edge cases another point also saturates.

The block is flat, so flat timing across a hierarchy does not apply.
