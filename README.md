# EVD engine

`evd` is the eigendecomposition engine of the imaging-radar SoC: a
squared-Givens QR array that returns the eigenvalues and eigenvectors of
real symmetric 4x4 covariance matrices, hardened as one flat ASAP7 block at
1.0 GHz with seven SRAM macros. Matrices arrive as four 64-bit rows on a
valid/ready stream, four matrices are in flight in a triangular systolic
array of four boundary and six internal cells, and each solution leaves as
five 64-bit beats in acceptance order. A ring node on its own 100 MHz clock
sets the iteration count (8 to 32) and reports status and counters.

![routed release 3.1 layout, drawn by make picture](doc/layout.png)

**Release 3.1** is commit 799ec24, a full layout of the tree's RTL, which
is release 3.0's with the input buffer mended: a whole matrix is admitted
at the next admission point of a free slot, whatever the stream does
behind it (doc/interface.rst, Input stream). In release 3.0 a pause inside
the next matrix or an open bad frame held it back for as long as the
sender paused, and at full rate a slot now and then missed its admission
point. The bench run `+test=input_pause` fails on release 3.0's RTL and
passes on this one. `signoff run signoff/evd.toml --record` on the layout
gave SIGNOFF PASS at 1.0 GHz in both modes at every corner, with the power
goal of 48.9 mW met at 48.47 mW, and from a clean clone `make signoff`
rebuilt the same DEF and gave SIGNOFF PASS again with every project check
passing (runs/release_3.1.rst). `tb/pending` lists nothing.

**Release 3.0** is commit 83b7535, release 2.1's RTL with 42 clock gates
for power, laid out from scratch (runs/release_3.0.rst).

**Release 2.1** is commit 11423f7, release 2.0's routed layout with the
`CLEAR` register (ring address 0x06, doc/interface.rst) added in the metal
layers alone, on 21 of the spare cells that release 2.0 placed
(runs/release_2.1.rst, runs/eco_clear.rst). Its scripts, `eco/release-2.1.patch`
and `eco/release-2.1.tcl`, stay in the tree outside the build and CI, and
run at that commit.

**Release 2.0** is commit 77cf606, a full layout with spare cells for a
metal-only change, locked decap cells, and an exact `SAT_COUNT`
(runs/release_2.0.rst).

Releases 3.0, 2.1, 2.0, 1.1 (commit abfc044) and 1.0 (commit 0f993d7) are
built from their own commits: check out the commit and run its own `make
signoff`.

## Targets and results

Release 3.1's figures are from its recorded sign-off run (`signoff run
signoff/evd.toml --record` on the layout of commit 799ec24,
`runs/signoff.csv`) and the project's checks on the same layout
(runs/release_3.1.rst). Release 3.0's are from its own record and release
run (runs/release_3.0.rst). The last column names the check. Paths that
touch the SRAMs and the macros' power rest on their typical-only views and
are estimates.

| target | specification | release 3.1 | release 3.0 | check |
|---|---|---|---|---|
| clock | 1.0 GHz, SS 0.63 V 100 C, 5% OCV, 30 ps setup uncertainty | setup slack +11.1 ps (func, SS), +569 ps (shift, SS) | +8.2 ps (func, SS), +577 ps (shift, SS) | `slack` |
| hold | at SS and FF, 8 ps uncertainty | +6.2 ps (FF, a scan input port into the ring node's status handshake), +20.0 ps (SS) | +6.0 ps (FF), +24.0 ps (SS) | `slack` |
| power on the workload | at most 48.9 mW (release plan of 3.0: 10% below release 2.1) | 48.5 mW: macros 20.3 (estimate), clock 4.3, sequential 9.7, combinational 14.2; leakage 1.10 mW at TT, 2.37 mW at SS | 48.1 mW: macros 20.2, clock 4.2, sequential 9.7, combinational 14.0; leakage 1.06 mW at TT, 2.14 mW at SS | `power`, `goals`, `make power-ss` |
| throughput at 16 iterations | at most 384 cycles per solution | 384 | 384 | bench `+test=workload` |
| admission | a whole matrix is admitted at the next admission point of a free slot, whatever the stream does behind it | answered 1620 and 1585 cycles after its `in_last` with the sender paused (bound 1728); four solutions at most 1536 cycles apart at full rate (bound 1544) | fails: no answer while the sender pauses; 1632 cycles | bench `+test=input_pause` |
| step loop | at most 96 cycles | 95, RTL assertion in every run | 95 | `bench` |
| cell loop | within the four-cycle revisit | 4, RTL assertion in every cell | 4 | `bench` |
| stream ports | 380 ps input and output delay | met, port skew 7.3 ps | met, port skew 6.3 ps | `sdc`, `slack`, `clocks` |
| ring ports | 4.5 ns | met | met | `sdc`, `slack` |
| size | about 50,000 placed cells | 84,969 synthesized (with the spare flops), 96,714 placed (spares included; decap, fillers and taps not) | 81,901 synthesized, 100,591 placed | `size` |
| outline | rectangle, 1.6:1 tall, frozen at 25,070 um2 | unchanged: die 125.982 x 198.990 um | unchanged | `placement` |
| utilization | 52% at the freeze | 73.0% | 73.8% | `placement` |
| SLVT share | at most 25% of cells | 12.8% (make check-layout on the routed layout) | 8.3% | `make check-layout` |
| fanout | at most 32 | met; every clock leaf keeps a free pin | met | `electrical`, `make check-layout` |
| static IR drop | 3% per rail | 2.85% (19.9 mV), estimate | 2.82% (19.7 mV), estimate | `ir` |
| clock tree |  | skew 21.2 ps, worst slew 28.3 ps (TT); register spread 38.1 ps at SS, latest in the first boundary cell behind its state gate (`make clock-extremes`) | skew 16.3 ps, worst slew 29.6 ps (TT); register spread 32.7 ps at SS | `clocks`, `make clock-tree` |
| clock gates |  | 83 ICG cells, 11 new in the input buffer, each with `scan_en` as test enable | 72 | `equiv`, `make check-scan` |
| layers | M1 to M7 signals, M8 and M9 power | no signal wire on M8 or M9 | no signal wire on M8 or M9 | `routing`, `grid` |
| DRC, LVS | no error class beyond a stock block's | 0 judged markers in 160 of 260 windows (the recorded run's 52 and seeds 1 to 4 on a copy of its GDS); the other 100 unchecked; LVS traced (no ASAP7 LVS deck) | 0 judged markers in all 260 windows; LVS traced | `drc`, `lvs`, `make drc-coverage` |
| scan | 16 chains on clk, one on ring_clk, under 1,000 flops | 16 chains of 625 or 626 flops, one of 117, the 124 spare flops included; shift passes through all 17 | 16 chains of 581 or 582, one of 117 | `make check-scan` |
| reset | no control output unknown after reset | passes on the RTL and the routed netlist, every control output known 2,999 cycles after release | passes | `make check-reset` |
| coverage | 90% lines and branches | 99.0% lines, 97.1% branches | 98.9% lines, 97.1% branches | `coverage` |
| mutants | 26 of 30, 14 of 20 in control | 100% and 95% in control | 100% and 95% in control | `mutants` |
| spare cells |  | 62 clusters: 1,240 gates, 124 scan flops, 62 clock gates, within 30.8 um of every unit's registers; the layout check fails below 62 | 62 clusters | `make check-layout`, `evd_spares.txt` |
| decap | no less than release 2.0's 18.2 pF at SS | 7,584 cells, 20.93 pF at SS; the layout check fails below 18.24 pF | 6,618 cells, 19.86 pF at SS | `make check-layout`, doc/floorplan.rst |
| counter clear | | as release 2.1; bench `+test=clear` on the RTL and both netlists | as release 2.1 | bench `+test=clear`, `gatesim` |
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
| `make power-split` | the power of a sign-off run by unit and class (runs/power_split_3.1.rst) |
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

RTL freeze is declared again at commit 83898f2, whose RTL change (the
input buffer's bank swap, head and frame registers, and the scheduler's
bank bit) answers the failing bench run `+test=input_pause`. The freeze
before it was at commit 07a2a58 (release 3.0, rows 66 to 70 of the design
review), and before that at 518f0f2, 0b392b4, 57cdace, 00c9ced and
47ef4f1. Every later RTL change must cite a report, a review finding or a
failing test.

Changed from release 3.0:

- The input buffer swaps its banks as soon as the read bank is empty and
  the write bank holds a whole matrix, also inside a frame, and admission
  takes the write bank's matrices once the read bank has none left to
  admit (doc/specification.rst, Memories). The interface states the rule
  in Input stream and in the ordering table.
- The bench has the run `+test=input_pause`, with vectors of its own in
  `tests/cases/input_pause` (written by `tests/cases/make_pause_vectors.py`,
  checked by `make vectors-check`).
- The decap fills 65% of each gap beside the clock tree, the registers and
  the macros, since 55% gave 14.69 pF on the new placement
  (runs/release_3.1.rst).
- The interface and integration notes state seven rules at the ports
  that were implicit: `ITER_COUNT`'s unsigned write data, `STATUS` bit 3
  with a solution partly taken, the core's iteration count after
  `rst_n`, the cycle in which a bad frame is counted, the hold rule of
  `ring_out`, the handshake outputs in test mode, and the width of
  `ring_rst_n`.

Open: `tb/pending` lists nothing. DRC ran on 160 of the 260 windows of
this GDS, with no judged marker; the other 100 are unchecked. CI takes
25.0 minutes alone on a clean clone, 5 over the release plan's 20, most of
it in the flow step (852 s).
Gating the array cells' enabled registers measured 44.6 mW on a trial
layout of release 3.0 but missed setup by 2.5 ps in the flow, and is not
in this release. The vector accumulator and the deskew lines are not
gated. LVS was traced without an ASAP7 deck; the SRAMs have typical-only
views, so their paths and power are estimates; the TT views are written
but not signed off; the abstract has supply pins on M9 only; the decap
covers about 5% of a clock edge's charge and no dynamic drop analysis was
run; one control mutant survives the bench (runs/release_3.1.rst), and
in 39 of the 45 saturation edge cases another point also saturates.

The block is flat, so flat timing across a hierarchy does not apply.
