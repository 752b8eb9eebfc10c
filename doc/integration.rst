Integration notes
=================

The engine is delivered as one hard block, ``evd``: a rectangle of
125.982 by 198.990 um, 1.6 times as tall as it is wide, with every signal
pin on its west and south edges and its supply pins on M9. ``make views``
writes everything you receive into ``build/flow/handoff/``, and the
``MANIFEST.rst`` there lists each file with the corner and mode it serves
and its checksum. This page tells you how to place, time and test the
block. What is seen at the ports and registers is specified in the
interface description (doc/interface.rst).

Placement and pins
------------------

Both streams leave on the west edge, where the stream switch abuts. The
ring, both clocks, both resets and the scan ports are on the south edge.
The pin map (doc/pin_map.rst) gives every pin with its layer and position.
It is generated from the hand-off LEF by ``make pin-map``, so it follows
the routed layout.

.. list-table::
   :header-rows: 1

   * - edge
     - pins, in order
     - layers
   * - west, north to south
     - ``in_valid``, ``in_ready``, ``in_last``, ``in_data[63]`` to
       ``in_data[0]``, ``out_valid``, ``out_ready``, ``out_last``,
       ``out_data[63]`` to ``out_data[0]``
     - M6 where the pin's track crosses an SRAM, M4 elsewhere (16 pins,
       ``in_data[7]`` to ``out_data[59]``)
   * - south, west to east
     - ``scan_en``, ``test_mode``, ``scan_in[0]`` to ``scan_in[16]``,
       ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``,
       ``ring_in_ready``, ``ring_in_data[15]`` to ``ring_in_data[0]``,
       ``ring_out_valid``, ``ring_out_ready``, ``ring_out_data[15]`` to
       ``ring_out_data[0]``, ``scan_out[0]`` to ``scan_out[16]``
     - M5

Every signal pin reaches 0.3 um into the block. The block routes its
signals on M2 to M7, and the LEF covers M1 to M9 over the whole outline
with obstructions, so you must not route over the block. M8 and M9 carry
its supply mesh. The six ``VDD`` and six ``VSS`` straps on M9, 1.6 um wide
at a 21.6 um pitch, are the supply pins, and your grid must connect to
them from above. M8 is part of the block's mesh below them and has no pin.

Clocks
------

.. list-table::
   :header-rows: 1

   * - port
     - functional mode
     - scan shift
     - domain
   * - ``clk``
     - 1.0 GHz
     - 100 MHz
     - core, streams, ``scan_in[15:0]``, ``scan_out[15:0]``
   * - ``ring_clk``
     - 100 MHz
     - 100 MHz
     - ring node, ``scan_in[16]``, ``scan_out[16]``

``clk`` and ``ring_clk`` have no phase relation, and you may drive them
from unrelated sources. Every path between them inside the block ends in
a synchronizer or in a register that a synchronized handshake enables, so
you need no constraint between them at the top. The block's own
constraints bound those paths to 1 ns without clock latency and drop their
hold checks.

Each clock port feeds the block's own tree, and the timing models carry
its insertion delay as clock tree arcs on the clock pins. In release
3.1's views, with a sharp rising edge at the port, ``clk`` arrives 195 ps
early and 237 ps late at SS and 121 and 146 ps at FF, and ``ring_clk``
51 and 56 ps at SS. Balance your tree against those arcs.

The table below gives the arrival inside the layout of release 3.1's
recorded sign-off run, timed on that run's own netlist and extracted
parasitics, one corner at a time, without the 5% derates and without clock uncertainty. The arrival is
that of the rising edge, counted from the edge at the clock port. The skew
is the latest arrival less the earliest over every pin of the row, so it
bounds the skew between any two of them. Sign-off's ``clocks`` check gives
a figure of its own (21.2 ps at TT on the same run), which this table does
not reproduce. Every clock leaf drives at most 30 pins,
so each has room for a new sink below the fanout limit of 32 (doc/floorplan.rst, spare cells).

.. include:: clock_tree.rst

Resets
------

``rst_n`` and ``ring_rst_n`` are active low, and you may assert and
release each at any time without regard to its clock. Each is synchronized
inside the block by two flip-flops, for assertion and for release, and
acts at the second rising edge of its own clock after the pin changes.

.. list-table::
   :header-rows: 1

   * - reset
     - what it clears
     - what keeps running
   * - ``rst_n`` alone
     - every matrix in the input buffer, the array and the output buffer,
       the counters and ``STATUS``, and the framing count
     - the ring node, which goes on answering; ``ITER_COUNT`` keeps its
       value, and the core's copy follows it again before the first
       admission after the release, so every matrix takes the count as
       the interface's Crossing timing says
   * - ``ring_rst_n`` alone
     - any message in the ring node; ``ITER_COUNT`` returns to 16
     - the core; matrices already admitted keep their own count

At the edge where a reset acts, the handshake outputs of its domain fall:
``in_ready`` and ``out_valid`` for ``rst_n``, ``ring_in_ready`` and
``ring_out_valid`` for ``ring_rst_n``. They stay low until the reset has
been released and synchronized, so no port accepts a transfer while the
logic behind it is in reset. A transfer that a port takes before that edge
is discarded with the rest of the state. In the first ``clk`` cycle in
which ``in_ready`` is high again, a row is accepted as row 1 of a matrix.
In the first ``ring_clk`` cycle in which ``ring_in_ready`` is high again, a
flit is accepted as a header. With ``test_mode`` high the synchronizers
are bypassed, each reset acts at the next rising edge, and the handshake
outputs follow the reset pins at once.

Streams and ring
----------------

Both streams are valid/ready links on ``clk``, and a transfer happens in
every cycle in which valid and ready are both high. A matrix arrives as
four 64-bit rows with ``in_last`` on the fourth, and each solution leaves
as five 64-bit beats (the eigenvalues, then eigenvectors 1 to 4) with
``out_last`` on the fifth, in the order in which the matrices were
accepted. Every element is a 16-bit two's-complement fraction, element
``j`` in bits ``16j+15`` to ``16j``. Your sender must not make
``in_valid`` depend on ``in_ready``. The input buffer takes up to 64
matrices ahead of the engine, and the output buffer holds 64 solutions,
so ``out_ready`` may stay low for any time without loss.

The ring node has address 3 and moves 16-bit flits on two valid/ready
links on ``ring_clk``. Every message is a header and a data flit. A read
or write to address 3 is answered with a response to the master at
address 0, and every other message is passed on unchanged. The registers
are ``ID``, ``ITER_COUNT`` (8 to 32, reset 16), ``STATUS`` and three
counters. The interface description gives the header fields, the
registers, the framing rules and the crossing times.

``SAT_COUNT`` counts every solution whose saturation flag is set. The
flag is set exactly when a saturation point of the array or the rescale
unit (the specification's saturation flag lists every point) rounds a
value of the solution's matrix to outside its format. A value that rounds
to the largest or smallest code of its format is not counted, as it was in
release 1.1, and release 1.0 counted the rescale unit's points only. Read
it as the number of solutions you should not trust. A covariance input
normally leaves it at 0, but one whose leading block is nearly singular
can saturate v' and is counted, although its eigenvalues still come out
within a few LSB (design review, row 23). Both ``SAT_COUNT`` and ``SOLVED_COUNT`` count a
solution when it is written to the output buffer, so they run ahead of the
stream by the solutions waiting there. Once the engine is idle and the
output buffer empty, ``SAT_COUNT`` equals the flagged solutions since the
last core reset, up to 0xFFFF.

Timing budgets
--------------

The project's constraints count every port delay from the mean clock
arrival at the block's registers:

.. list-table::
   :header-rows: 1

   * - ports
     - mode
     - input delay
     - output delay
   * - ``in_*``, ``out_*``, ``rst_n``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - func
     - 0 to 380 ps
     - 0 to 380 ps
   * - ``ring_in_*``, ``ring_out_*``, ``ring_rst_n``, ``scan_in[16]``,
       ``scan_out[16]``
     - func
     - 0 to 4.5 ns
     - 0 to 4.5 ns
   * - every port
     - shift
     - 0 to 4.5 ns
     - 0 to 4.5 ns

The stream ports are timed with a 3 fF load and the others with a 10 fF
load, every input driven by ``BUFx4_ASAP7_75t_R``. Setup uncertainty is
30 ps and hold uncertainty 8 ps, with 5% on-chip variation on cells and
wires and 10% on the SRAM macros, whose views are typical only.

The hand-off SDC (``evd_MODE_CORNER.sdc``) holds the same constraints as
plain SDC, with the reference to the mean register resolved into each
port delay, so the delays count from the clock edge at the clock port.
The numbers therefore differ by corner. At SS, for example, the ``-max``
input delay of ``in_valid`` is 622.4 ps, the 380 ps budget plus the
242.4 ps late arrival at the reference register. Each written SDC is timed
again on the routed netlist against the project's constraints before it
is delivered. Input ports and every internal figure match to 0.01 ps.
Output ports read up to 35 ps worse at SS (26 at TT, 16 at FF), because
the written delays no longer credit the clock path that the launching
register shares with the reference register, so the SDC is pessimistic
there.

Power
-----

The figures below are from the recorded sign-off run of release 3.1
(runs/release_3.1.rst). They follow the layout, so take the current run's
figures before you budget.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - power on the testbench's sustained workload
     - 48.5 mW, of which 20.3 mW in the SRAM macros (estimate)
   * - static IR drop, worst rail
     - 2.85% (19.9 mV), against the block's limit of 3%
   * - decap placed
     - 20.9 pF at SS in 7,584 cells, leaking 89 nW (not in the power figure)

The macros are counted at 2.0 mW for each ``fakeram_256x64`` and 1.2 mW
for each ``fakeregfile_64x64`` on top of their Liberty power, and their
figures rest on typical-only models. The block's drop adds to your grid's
drop, so budget the two together. The decap holds little of the charge
that the clock edge draws (doc/floorplan.rst, decoupling capacitance), so
the droop within a cycle rests on your grid and package. No dynamic drop
analysis was run.

Scan
----

The block is full scan. Sixteen chains run on ``clk``
(``scan_in[15:0]`` to ``scan_out[15:0]``, 625 or 626 flip-flops each) and
one on ``ring_clk`` (``scan_in[16]`` to ``scan_out[16]``, 117 flip-flops),
by the chain table of release 3.1's layout (``evd_scan_chains.txt``).
The chains include the 124 spare flops, which hold whatever is shifted in.

.. list-table::
   :header-rows: 1

   * - cycle
     - ``scan_en``
     - ``test_mode``
     - clocks
   * - shift
     - 1
     - 1
     - one rising edge of each chain's clock per bit, both at 100 MHz
   * - capture
     - 0
     - 1
     - as your patterns need
   * - functional
     - 0
     - 0
     - as above

``scan_en`` also opens every clock gate, so each flop shifts in every
cycle. ``test_mode`` bypasses both reset synchronizers, so ``rst_n`` and
``ring_rst_n`` act at the next edge and your patterns can control them
directly. ``scan_out`` shows the last flip-flop of its chain in every mode,
so it is defined in scan shift only.

The chains use ASAP7 scan flip-flops that have only an inverted output,
so nearly every link between two flip-flops inverts. The chain table
``evd_scan_chains.txt`` is a plain text table, not STIL. It is traced in
the delivered netlist, from each ``scan_in`` through buffers and
inverters to its ``scan_out``, and held to the stitch report of the flow.
Lines that begin with ``#`` are comments. The other lines are:

.. list-table::
   :header-rows: 1

   * - line
     - fields
   * - ``chain``
     - index, clock, length, scan input, scan output, and 1 where the scan
       output shows the complement of the bit shifted in
   * - ``cell``
     - chain index, position counted from 1 at the scan input, instance
       name as in ``evd.v`` without the escape, cell, and 1 where the
       flip-flop stores the complement of the bit shifted in

To load a value ``v`` into the cell at position ``p`` of a chain of
length ``n``, shift ``v`` xor that cell's flag in at cycle ``n - p + 1``.
A value stored in that cell appears at the scan output xor its own flag
xor the chain's flag.

Views
-----

.. list-table::
   :header-rows: 1

   * - file
     - use
     - corner
   * - ``evd.gds``
     - the routed layout with decap and filler cells, for the merge; the seven SRAM
       macros are empty cells, since the kit has no layout for them
     - all
   * - ``evd.lef``
     - abstract for placement and routing at the top
     - all
   * - ``evd.v``
     - routed netlist, which is also the scan netlist
     - all
   * - ``evd_pg.v``
     - routed netlist with supply connections, taps and decap cells
     - all
   * - ``evd_func_ss.lib`` to ``evd_shift_ff.lib``
     - timing model for each mode at each corner
     - SS, TT, FF
   * - ``evd_func_ss.sdc`` to ``evd_shift_ff.sdc``
     - plain constraints for each mode at each corner
     - SS, TT, FF
   * - ``evd_ss.spef``, ``evd_tt.spef``, ``evd_ff.spef``
     - parasitics of the routed wires, one extraction for every corner,
       since the kit has one set of extraction rules
     - SS, TT, FF
   * - ``evd_scan_chains.txt``
     - scan chain table
     - all
   * - ``evd_spares.txt``
     - spare cell table: every spare gate, flop and clock gate with its
       cell, place and region (metal-only changes, below)
     - all
   * - ``stage_slack.rst``
     - worst routed setup slack per pipeline stage
     - SS

SS is 0.63 V and 100 C, TT 0.70 V and 25 C, FF 0.77 V and 0 C. Use the
model and the SDC of the same mode and corner together. Each model was
written in a session that loaded only its own corner, from the mode's
constraints without their driving cells, which a model would otherwise
count into every input arc. The functional models hold ``scan_en`` and
``test_mode`` at 0 and the shift models at 1, so a model carries no arcs
for those two pins. The models leave out the clock-crossing exceptions,
which no port path takes.

``make views-readback`` reads the views back as you would. It puts the
LEF and each model into a wrapper netlist with OpenROAD, times it with
the plain SDC, and compares every port's slack with the block's own on
its netlist and parasitics. It times ``evd.v`` with its SPEF and SDC in
OpenSTA at SS and FF, traces every chain of the table in ``evd.v``, and
holds the GDS to the LEF's outline and to every pin shape, label and
layer with KLayout. ``make signoff`` runs it after writing the views, and
the release record (runs/release_2.0.rst) gives its result. Note that OpenSTA
reads up to 15 ps more hold slack than the layout tool at one ring output
(``ring_out_data[8]`` at SS), where the two timers take different
conditional arcs of an AO32.

Metal-only changes
------------------

The layout holds spare cells for a change that keeps the base layers
(doc/floorplan.rst gives the mix and where the clusters stand). The table
``evd_spares.txt`` lists every spare with its cell, kind, place and
region. To make a change:

1. Synthesize the changed RTL and find the changed registers' fan-in
   cones (``eco/patch_netlist.py``), with ``make eco-netlist
   ECO_CHANGED=...``.
2. Map each new gate onto a spare of the same function in the cluster of
   the region nearest its loads, and each new register onto a spare flop
   of the right clock (a flop of the ``clk`` column for a free-running
   register, of a gated branch for a group's state, of ``ring_clk`` for
   the ring node).
3. Cut the spare's inputs off its tie net and connect them, and connect
   its output. A spare flop keeps its clock, scan enable and scan links,
   so only D and QN change, and the scan chain table stays valid.
   ``make eco-layout ECO_SPARES=1`` does steps 2 and 3 for gates and for
   flops on ``clk`` (runs/metal_only_trial.rst), and stops when a region
   has no spare of a cell left.
4. Route only the changed nets and check the change with the equivalence
   chain and a full sign-off run, with a ``[frozen]`` table that keeps
   the placement and the clock tree.

Release 2.1 (the ``CLEAR`` register) was made this way on release 2.0's
layout, from ``eco/release-2.1.tcl``, taking 21 spares (runs/release_2.1.rst).
Release 3.1 is laid out afresh, so every spare of its layout is unused:
62 clusters with 1,240 gates, 124 flops (two per cluster) and 62 clock
gates, each cluster within 30.8 um of its unit's registers.

A new sink can go on any clock leaf, since every leaf drives at most 30
pins against the fanout limit of 32. A change that needs more of one cell
type than its region holds must borrow from the next cluster; the distance
from each unit to its nearest cluster is given in doc/floorplan.rst.

Accuracy
--------

The figures below are the worst of 20 random bases for each case, from
``python3 model/study.py --trials 20`` on the bit-exact model, which the
RTL matches. Eigenvalue errors are absolute, on eigenvalues that sum to 1.
Angles are between an eigenvector and the floating-point one, with equal
eigenvalues taken as one subspace.

.. list-table::
   :header-rows: 1

   * - case
     - iterations
     - eigenvalue error
     - eigenvector error (degrees)
   * - one target, 0 to 30 dB above the noise
     - 8, 16, 32
     - 1.1e-4
     - 0.37
   * - weak target: 0.985, 0.010, 0.0025, 0.0025
     - 8
     - 2.9e-4
     - 11.45
   * - weak target
     - 16
     - 1.1e-4
     - 1.03
   * - weak target
     - 32
     - 1.1e-4
     - 1.30
   * - rank 2 (two snapshots)
     - 16
     - 9.7e-5
     - 1.18 (signal subspace 0.32)
   * - two targets of equal power at 20 dB
     - 16
     - 1.8e-2
     - 28 (signal subspace 0.43)

Use 16 iterations or more where a weak target must be separated from the
noise: at 8 it is not yet resolved. Two targets of nearly equal power are
not separated from each other in this range of iterations, in floating
point either, but their common signal subspace is found to within half a
degree. doc/numerics.rst gives the cases and the causes.

What was not checked
--------------------

* LVS was traced by the sign-off command without an ASAP7 LVS deck, and
  DRC ran only the flow's own deck, since the kit has no sign-off deck.
  That deck ran on a sample of the die's 10 um windows, not on all of
  them (runs/drc_coverage.rst gives the windows checked).
* The exact count was driven at the edges of each point's format by 45
  directed inputs, but in 39 of them another point also saturates, so
  only six (all at ``internal.v``) show through ``SAT_COUNT`` that the
  edge value alone decides the flag. Twelve edge values were not found
  by the search, which is not a proof that no input reaches them
  (tb/README.rst).
* No dynamic drop analysis was run, and the decap placed covers a small
  part of the charge of a clock edge. Sign-off's static drop does not
  depend on decap.
* The GDS holds no metal fill and no layout for the SRAM macros. Timing
  and power through the macros rest on their typical-only views and are
  estimates.
* Sign-off times setup and hold at SS and FF. The TT views are written
  and read back but not signed off.
* The SPEF files are the flow's own extraction. Sign-off extracts the
  layout afresh and reads a little more slack.
* Only the block was timed. The read-back wrapper has no top-level
  wires, and flat timing with your clock tree was not run.
* Scan shift was simulated through every chain on the routed netlist
  (``make check-scan``). No ATPG patterns were generated and no capture
  cycle was simulated.
