Release 3.1 run
===============

Release 3.1 is commit 799ec24: release 3.0 with the input buffer mended,
laid out from scratch in the frozen outline. In release 3.0 the banks
swapped only at a frame boundary, so a whole matrix in the bank being
written stayed out of the scheduler's sight while a frame was open behind
it (part of a matrix, or a bad frame being dropped), for as long as the
sender paused. At full rate a slot also missed its admission point while
the read bank's last matrix was still being read, because the write
bank's matrices became visible only once that matrix had left.

The fix (commit 83898f2) swaps the banks as soon as the read bank is empty
and the write bank holds a whole matrix, also inside a frame. Matrix 0 of
each bank is kept in head registers and always read from them, and the
first three rows of every frame in frame registers, from which an open
frame's rows are copied into the new write bank's head at a swap. Once the
read bank has nothing left to admit, admission takes the write bank's
matrices in order. The first is read from its head while the stream goes
on writing that bank, and the later ones are first read after the swap
(doc/specification.rst, Memories). This adds 704 flip-flops and 11 clock
gates to ``u_ibuf``, and the scheduler carries each slot's bank in its
base.

Bench
-----

The run ``+test=input_pause`` (tb/README.rst) was added with its own
vectors. The figures below are from Verilator runs of the bench on each
RTL.

.. list-table:: input_pause before and after the fix
   :header-rows: 1

   * - case
     - bound
     - RTL of release 3.0 (edb23c7)
     - release 3.1
   * - B answered after its ``in_last``, sender paused in the next matrix
     - 1728 cycles
     - none by 1731 cycles (left 3340 cycles after, once the sender went on)
     - 1620 cycles
   * - the same, sender paused inside an open bad frame
     - 1728 cycles
     - none by 1731 cycles (left 3353 cycles after)
     - 1585 cycles
   * - largest span of four solutions, 128 matrices back to back
     - 1544 cycles
     - 1632 cycles (solutions 12 to 16)
     - 1536 cycles

The other eleven runs pass unchanged, ``backpressure`` still with
``in_ready`` falling after exactly 129 matrices, and the workload still
gives 384 cycles per solution.

Layout
------

``make layout FLOW_THREADS=8`` built the layout. With the new registers
the synthesized cells take 4.4% more area (11,474 um2 against 10,990), and
the placer, at the same density target of 0.62, left shorter gaps beside
the clock tree and the array registers. The decap stage, which then filled
55% of each gap, placed 5,577 cells and 14.69 pF at SS, and ``make
check-layout`` failed below its 18.24 pF. Filling 65% of each gap
(commit 3c40490) places 7,584 cells and 20.93 pF, and leaves 74% of the
free sites empty. A placement density of 0.64 was tried instead, in a
build of its own. It broke the spare stage's reach (a boundary unit's
registers 48.7 um from a cluster) and missed setup by 357 ps at the clone
stage, so it was not taken.

.. code-block:: text

   FLOW 62 spare clusters in 68 tiles with registers
   FLOW detail: 94222 cells, 13.2% SLVT
   FLOW largest clock leaf drives 30 pins, below the fanout limit of 32
   FLOW decap filled 104184 of 398142 free sites (26.2%)
   FLOW route groute_overflow 0
   FLOW route drc_violations 0
   FLOW final: 96682 cells, 13706.4 um2, utilization 73.0%, 12.8% SLVT
   FLOW eco touched 74 nets
   FLOW eco drc_violations 0
   FLOW eco setup_wns_ps 4.6
   FLOW eco hold_wns_ps 6.6

The DEF's sha256 starts 4f5ec7e0696e and the GDS's e4132aaa6d20.

Sign-off
--------

``signoff run signoff/evd.toml --record -j 8`` on that layout wrote the
figures of ``runs/signoff.csv`` in 40 minutes:

.. code-block:: text

   figures: bench_cycles_per_solution=384 bench_four_solution_span=1536 synth_cells=84969 die_area_um2=25069 core_area_um2=23684 cell_area_um2=13709 wire_length_um=4.6742e+05 power_mw=48.47 period_ns=1 setup_slack_ns=0.011088 hold_slack_ns=0.006236 timed_endpoints=41808 exceptions=8 excepted_endpoints=268 max_delays_ns=1
   SIGNOFF PASS evd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The ``power_mw`` goal of 48.9 mW passed (``goals``, 48.47). The ``rtl``
check noted that 10,058 of its 30,993 compare points rest on 20,000 random
cycles rather than a proof; the equivalence chain below covers the RTL to
the routed netlist. The sampled ``drc`` check ran its 52 windows with no
judged marker. Four more seeds brought the count to 160 of the 260
windows, each with no judged marker (DRC below).

.. list-table:: Release 3.1 against release 3.0
   :header-rows: 1

   * - figure
     - release 3.1 (799ec24)
     - release 3.0 (83b7535)
   * - power on the workload (TT)
     - 48.47 mW
     - 48.08 mW
   * - of which macros (estimate)
     - 20.29 mW
     - 20.20 mW
   * - clock, sequential, combinational
     - 4.29, 9.67, 14.23 mW
     - 4.18, 9.67, 14.02 mW
   * - the input buffer's logic
     - 0.18 mW
     - 0.04 mW
   * - leakage at TT, SS
     - 1.10, 2.37 mW
     - 1.06, 2.14 mW
   * - setup slack (func, SS)
     - +11.1 ps
     - +8.2 ps
   * - hold slack (FF)
     - +6.2 ps
     - +6.0 ps
   * - IR drop
     - 2.85% (19.9 mV)
     - 2.82% (19.7 mV)
   * - synthesized cells (with the spare flops)
     - 84,969
     - 81,901
   * - placed cells (sign-off ``placement``)
     - 96,714
     - 100,591
   * - SLVT share
     - 12.8%
     - 8.3%
   * - spare clusters
     - 62
     - 62
   * - decap at SS
     - 20.93 pF (7,584 cells)
     - 19.86 pF (6,618 cells)
   * - register clock spread at SS
     - 38.1 ps
     - 32.7 ps
   * - clock skew and slew (``clocks``, TT)
     - 21.2 ps, 28.3 ps
     - 16.3 ps, 29.6 ps
   * - coverage, lines and branches
     - 99.0%, 97.1%
     - 98.9%, 97.1%
   * - mutants, all and control
     - 100%, 95%
     - 100%, 95%

The power split (runs/power_split_3.1.rst) puts 0.14 mW of the 0.39 mW
rise in the input buffer, most of it the clock of the new gates. Of the
rest, 0.21 mW is combinational logic outside it and 0.09 mW the macros
(an estimate); the split was not traced further. Leakage at SS comes from
``make power-ss`` (44.95 mW in all at SS). The flow placed 3,900 fewer
cells than for release 3.0 but swapped more of them to SLVT (12.8% against
8.3%, at most 25% by the specification).

Worst paths. Setup at SS: ``u_array.u_bc3.v_2[9]`` to
``u_array.u_bc3.g_slot[3].u_value[21]``, +11.1 ps. Hold at FF:
``scan_in[16]`` to ``u_ring.u_status_handshake.dest_data[47]/SI``, +6.2
ps. The latest register clock pins at SS (277.2 ps, ``make
clock-extremes``) sit in ``u_array.u_bc1`` behind a leaf buffer, a state
gate and a second leaf buffer, and the earliest (254.6 ps) in
``u_rescale`` behind the g shift gate.

In the ``mutants`` check's control draw, mutant 112 survived:
``u_rescale.gen_column[0].u_column.rst_n`` stuck at 1 in the reset of
``u_array.u_bc3.valid_3``. The register takes ``valid_2`` at the next
edge, and ``valid_2`` is reset, so the mutant can differ for one cycle
inside a reset. Whether that cycle can reach a port was not proven.

Checks
------

Each of these ran on the same layout after the record run:

.. code-block:: text

   make stage-slack clock-tree power-split SIGNOFF_OUT=build/signoff/evd
   FLOW worst setup slack 11.09 ps, 11.09 ps in the sign-off report
   make views views-readback
   READBACK PASS: the GDS matches the abstract, the chain table the netlist, and every view reads and times
   make signoff-checks
   RANDOM-START PASS 96 runs in 57 s          (Verilator, eight seeds)
   RANDOM-START PASS 96 runs in 407 s         (the simulator, eight seeds)
   RANDOM-START PASS 12 runs in 23 s          (read counts, Verilator)
   RANDOM-START PASS 12 runs in 146 s         (read counts, the simulator)
   SCAN PASS 17 chains
   RESET PASS 2999 cycles after release with every control output known
   LAYOUT PASS
   EQCHECK build/flow/place.v: equivalent
   SEC PASS build/flow/stitch.v is equivalent to build/flow/place.v (160 s)
   EQCHECK build/flow/eco.v: equivalent

The read counts' bad design failed all twelve runs in both simulators, and
the layout check failed on a GDS with one decap removed and on a DEF
without its DECAPx10 cells (14.43 pF), as each must. The scan chains are
16 of 625 or 626 flip-flops on ``clk`` and one of 117 on ``ring_clk``,
the 124 spare flops included.

Release run
-----------

A clean clone of commit 7511b6c (the flow's inputs equal to 799ec24's) ran
``make signoff FLOW_THREADS=8 SIGNOFF_CORES=8`` beside one stream of DRC
seeds. It exited 0 in 97 minutes and rebuilt the same DEF byte for byte
(4f5ec7e0696e):

.. code-block:: text

   figures: bench_cycles_per_solution=384 bench_four_solution_span=1536 synth_cells=84969 die_area_um2=25069 core_area_um2=23684 cell_area_um2=13709 wire_length_um=4.6742e+05 power_mw=48.47 period_ns=1 setup_slack_ns=0.011088 hold_slack_ns=0.006236 timed_endpoints=41808 exceptions=8 excepted_endpoints=268 max_delays_ns=1
   SIGNOFF PASS evd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   READBACK PASS: the GDS matches the abstract, the chain table the netlist, and every view reads and times
   SCAN PASS 17 chains
   RESET PASS 2999 cycles after release with every control output known
   LAYOUT PASS
   EQCHECK build/flow/place.v: equivalent
   SEC PASS build/flow/stitch.v is equivalent to build/flow/place.v (147 s)
   EQCHECK build/flow/eco.v: equivalent

``record`` held the run within 2% of the recorded figures. The stage,
clock tree and power tables it regenerated equal the committed ones but
for the commit named in the power split's header.

CI on a clean clone of commit 05b8192 (the code of the release) passed its
8 steps in 25.0 minutes alone, the flow step taking 852 s and the mutants
364 s, 5 minutes over the release plan's 20.

DRC
---

On a copy of the record run's GDS (``build/drc31/e4132aaa6d20``, equal to
the release run's in the DEF), ``tests/checks/drc_coverage.py`` ran the
``drc`` check alone with seeds 1, 2, 3 and 4 at ``-j 3``, one after
another, beside the release run:

.. code-block:: text

   DRC COVERAGE sign-off: 52 windows, 0 judged markers, 28320 stock markers; 52 windows checked so far
   DRC COVERAGE seed-1: 52 windows, 0 judged markers, 28255 stock markers; 88 windows checked so far
   DRC COVERAGE seed-2: 52 windows, 0 judged markers, 28437 stock markers; 122 windows checked so far
   DRC COVERAGE seed-3: 52 windows, 0 judged markers, 29510 stock markers; 147 windows checked so far
   DRC COVERAGE seed-4: 52 windows, 0 judged markers, 30752 stock markers; 160 windows checked so far
   DRC COVERAGE FAIL stopped by SIGTERM before the die was covered
   DRC COVERAGE FAIL 100 of 260 windows unchecked

The stream was stopped during seed 5, so 100 of the 260 windows stay
unchecked on this GDS. The item stays open.

What was not run: further DRC seeds and any dynamic drop analysis.
