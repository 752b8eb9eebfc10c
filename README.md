# EVD engine

`evd` is the eigendecomposition engine of the imaging-radar SoC: a
squared-Givens QR array that returns the eigenvalues and eigenvectors of
real symmetric 4x4 covariance matrices, hardened as one flat ASAP7 block at
1.0 GHz with seven SRAM macros. Matrices arrive as four 64-bit rows on a
valid/ready stream, four matrices are in flight in a triangular systolic
array of four boundary and six internal cells, and each solution leaves as
five 64-bit beats in acceptance order. A ring node on its own 100 MHz clock
sets the iteration count (8 to 32) and reports status and counters.

![routed release 2.1 layout, drawn by make picture](doc/layout.png)

**Release 2.1** is commit 11423f7, release 2.0's routed layout with the
`CLEAR` register (ring address 0x06, doc/interface.rst) added in the metal
layers alone, on 21 of the spare cells that release 2.0 placed. A write to
`CLEAR` clears `DROP_COUNT`, `SAT_COUNT` and `SOLVED_COUNT` in the core
within 6 `ring_clk` and 5 `clk` cycles, so the radar's software can count
per frame without a reset. The tree's `rtl/`, `flow/`, constraints and
synthesis script stay at release 2.0, and the change is
`eco/release-2.1.patch` (RTL, model and bench, applied to a copy) and
`eco/release-2.1.tcl` (the layout patch). From a clean clone, `make
signoff` rebuilds release 2.0's layout, checks it against release 2.0's
DEF, applies the change, and gives SIGNOFF PASS with `frozen` (no cell
added, removed, resized or moved, base layers kept) in both modes at every
corner (runs/release_2.1.rst, runs/eco_clear.rst).

**Release 2.0** is commit 77cf606, a full layout of the RTL in the tree. `SAT_COUNT` now
counts exactly the solutions whose matrix a saturation point rounded out of
its format (doc/interface.rst), the layout carries spare cells for a
metal-only change and locked decap cells, and every clock leaf keeps a free
pin. From a clean clone, `make signoff` built the layout, gave SIGNOFF PASS
at 1.0 GHz in both modes at every corner, and passed the project's own
checks and equivalence chain (runs/release_2.0.rst). Both fixed latencies
hold, and the testbench measures 384 cycles per solution.

The tree now holds release 2.1's RTL, model and bench in `rtl/`, `model/`
and `tb/` (release 2.1's patch folded in), and `make signoff` lays it out
from scratch. Release 2.1 is built from its own commit.

Releases 2.0, 1.1 (commit abfc044, release 1.0's layout with the saturation
change patched in by a functional ECO) and 1.0 (commit 0f993d7) are built
from their own commits: check out the commit and run its own
`make signoff` (runs/release_1.1.rst, runs/release_1.0.rst).

## Targets and results

Release 2.1's figures are from the recorded sign-off run (`signoff run
signoff/evd_eco.toml --record` on commit 11423f7, `runs/signoff.csv`) and
its release run (runs/release_2.1.rst), and the slack of the new paths from
`make new-paths` on that run. Release 2.0's are from its release run
(runs/release_2.0.rst). The last column names the check. Paths
that touch the SRAMs and the macros' power rest on their typical-only
views and are estimates.

| target | specification | release 2.1 | release 2.0 | check |
|---|---|---|---|---|
| clock | 1.0 GHz, SS 0.63 V 100 C, 5% OCV, 30 ps setup uncertainty | setup slack +10.9 ps (func, SS), +577 ps (shift, SS); new paths +539 ps or more | setup slack +10.9 ps (func, SS), +577 ps (shift, SS) | `slack` |
| hold | at SS and FF, 8 ps uncertainty | +7.0 ps (FF), +21.2 ps (SS); new paths +25.5 ps or more (FF) | +7.0 ps (FF), +21.2 ps (SS) | `slack` |
| throughput at 16 iterations | at most 384 cycles per solution | 384 | 384 | bench `+test=workload` |
| step loop | at most 96 cycles | 95 | 95, RTL assertion in every run | `bench` |
| cell loop | within the four-cycle revisit | 4 | 4, RTL assertion in every cell | `bench` |
| stream ports | 380 ps input and output delay | met, port skew 5.6 ps | met, port skew 5.6 ps (func, SS) | `sdc`, `slack`, `clocks` |
| ring ports | 4.5 ns | met | met | `sdc`, `slack` |
| size | about 50,000 placed cells | 81,548 in the reference (release 2.0 synthesis with the ring node's cones of the patched RTL and the 124 spare flops), 98,529 placed, as release 2.0 | 81,469 synthesized (sign-off netlist, with the 124 spare flops), 98,529 placed (spares included; decap, fillers and taps not) | `size` |
| outline | rectangle, 1.6:1 tall, frozen at 25,070 um2 | unchanged | unchanged: core 121.662 x 194.670 um, die 125.982 x 198.990 um (25,069 um2) | `goals` |
| utilization | 52% at the freeze | 73.1% | 73.1% of the core after routing, decap not counted | `placement` |
| SLVT share | at most 25% of cells | 9.8%, no cell changed | 9.8% (make check-layout on the routed layout) | `make check-layout` |
| fanout | at most 32 | met; the 21 used spares keep their places, leaves unchanged | met; every clock leaf at 30 loads or fewer, so each has a free pin | `electrical`, `make check-layout` |
| static IR drop | 3% per rail | 2.86% (20.0 mV), estimate | 2.86% (20.0 mV), estimate | `ir` |
| power on the workload |  | 54.3 mW, of which 20.2 mW macros (estimate) | 54.3 mW, of which 20.2 mW macros (estimate) | `power` |
| clock tree |  | skew 22.5 ps, worst slew 25.2 ps (TT), tree unchanged (`frozen`) | skew 22.5 ps, worst slew 25.2 ps (TT); arrival per corner in doc/clock_tree.rst | `clocks`, `make clock-tree` |
| layers | M1 to M7 signals, M8 and M9 power | no signal wire on M8 or M9; 44 nets rerouted on M1 to M7 | no signal wire on M8 or M9 | `routing`, `grid` |
| DRC, LVS | no error class beyond a stock block's | 0 judged markers in 145 of the die's 260 windows (the recorded run's 52 and seeds 1 to 3 on a copy of its GDS); 115 windows unchecked (runs/release_2.1.rst); LVS traced (no ASAP7 LVS deck) | 0 judged markers in 219 of the die's 260 windows (the recorded run's 52 and seeds 1 to 21 on a copy of its GDS, runs/release_2.0.rst); 41 windows, most over the macros, unchecked; LVS traced (no ASAP7 LVS deck) | `drc`, `lvs`, `make drc-coverage` |
| scan | 16 chains on clk, one on ring_clk, under 1,000 flops | chain table unchanged; the 4 used spare flops stay in their chains; shift passes through all 17 | 16 of 578 or 579 flops, one of 113, the 124 spare flops included; shift passes through all 17 | `make check-scan` |
| reset | no control output unknown after reset | passes on the patched RTL and netlist; unused spare flops exempt, used ones held to the rule | passes on the RTL and the routed netlist, spare flops recognized and exempt | `make check-reset` |
| coverage | 90% lines and branches | 98.9% lines, 97.9% branches | 98.9% lines, 97.9% branches | `coverage` |
| mutants | 26 of 30, 14 of 20 in control | 100% and 90% in control (sign-off); 7 of 9 clear mutants caught by the clear run, 2 listed | 100% and 80% by the design's bench (90% in control with the read-count bench) | `mutants` |
| saturation flag |  | as release 2.0 | exact: every point's clamp select; 45 edge cases 0.2 to 0.7 LSB beyond both ends, bit-exact with the model and `SAT_COUNT` over the ring | bench `+test=saturation` |
| spare cells |  | 21 used (17 gates, 4 flops) in 3 clusters, each within 22.3 um of its logic; 1,223 gates, 120 flops, 62 clock gates left | 62 clusters: 1,240 gates, 124 scan flops, 62 clock gates, within 28.2 um of every unit's registers | `make check-layout`, `evd_spares.txt` |
| decap |  | as release 2.0, all in place | 6,281 cells, 18.2 pF at SS, 77% of the free sites left empty (ngspice figures) | `make check-layout` |
| counter clear | | `CLEAR` at 0x06: counters 0 within 6 `ring_clk` and 5 `clk` cycles; bench `+test=clear` (61 steps) bit-exact with the model, on the RTL and both netlists | none | bench `+test=clear`, `gatesim` |
| metal-only change | no cell added, removed, resized or moved; base layers kept | 0, 0, 0, 0; 44 nets rerouted; `frozen` 7 of 7 | | `frozen`, `goals` |
| accuracy, one target |  | same | eigenvalues within 1.1e-4, eigenvectors within 0.37 degrees at 8, 16 and 32 iterations | `make study` |
| accuracy, weak target | eigenvector within 3 degrees at 16 iterations | same | 1.03 degrees at 16, 1.30 at 32 | `make study` |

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

RTL freeze is declared again at commit 518f0f2, whose RTL change (the
`CLEAR` register of release 2.1, as `eco/release-2.1.patch`) cites the
design review, rows 47 and 57 to 65. Rows 47 to 56 fixed the specification
before that RTL, and rows 57 to 65 record the cases of the release plan.
The freeze before it was at commit 0b392b4, whose RTL change (the
exact saturation count) cites the design review, row 34. Rows 35 to 41
fixed the specification before that RTL, and rows 42 to 46 record the
cases of the release plan (doc/design_review.rst). Earlier freezes were at
57cdace (release 1.1), 00c9ced and 47ef4f1. Every later RTL change must
cite a report, a review finding or a failing test.

Changed from release 2.0:

- `CLEAR` at ring address 0x06 clears the three counters in the core
  (doc/interface.rst, Clearing the counters). `rst_n` must now stay low
  for at least 5 `ring_clk` cycles (design review, row 47).
- The change is made in the metal layers alone: 21 spares taken, the 52
  reset pins of the counters gated, no cell added, removed, resized or
  moved, 44 nets rerouted (runs/eco_clear.rst). Setup and hold slack are
  release 2.0's; the new paths have at least +539 ps of setup and +25.5 ps
  of hold.
- The checks tell a used spare from an unused one by structure, and the
  hand-off spare table lists only the unused ones.
- The DRC coverage script places a sparse cut by its routing shapes, so
  the four seed runs of release 2.0 that it refused now count.

Changed in release 2.0 from release 1.1:

- One RTL in the tree: release 1.1's patch is folded into `rtl/`, `tb/`,
  `model/` and `tests/`, and `make signoff` lays out the tree's sources
  from scratch in the frozen outline. The ECO tools stay in `eco/` for a
  later change.
- `SAT_COUNT` is exact: each point flags its matrix from the registered
  select of its own clamp, so a value that rounds to an end of its format
  is no longer counted. The bench adds 45 edge cases at both ends of every
  point (tb/README.rst).
- The layout holds 62 spare clusters and 6,281 locked decap cells, every
  clock leaf keeps a free pin, and the hand-off carries a spare cell
  table (doc/floorplan.rst, doc/integration.rst).
- The project's scan, reset, layout and equivalence checks recognize the
  spares by structure, and the layout check counts the decap in the GDS
  (doc/checks.rst).
- Setup slack is 1.8 ps below release 1.1's, on the same internal cell
  multiply-add; runs/spares_closure.rst traces it.

The open items are listed in `tb/pending`. Limits of this release, which
doc/integration.rst gives in full: DRC has checked 145 of the die's 260
windows of the release 2.1 GDS, and runs/release_2.1.rst lists the 115
unchecked; CI took about 37 minutes on a clean clone beside a release run,
above its 20-minute aim, and was not timed alone; the reference
netlist of `equiv` is proved against the layout, and the fresh synthesis
against the RTL, but the reference itself against the RTL gave no answer
in 1,800 s (sign-off's `rtl` check covers it); two clear mutants survive
the bench, which cannot see their effect at the ports; the ring node has
no spare flop on `ring_clk` left; LVS was traced without an
ASAP7 deck; the SRAMs have typical-only views, so their paths and power
are estimates; the TT views are written but not signed off; the abstract
has supply pins on M9 only; the decap covers a small part of a clock
edge's charge and no dynamic drop analysis was run; and in 39 of the 45
edge cases another point also saturates, so only six show through
`SAT_COUNT` that the edge value decides the flag.

The block is flat, so flat timing across a hierarchy does not apply.
