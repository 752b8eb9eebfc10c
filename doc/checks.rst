Project checks
==============

Sign-off covers the testbench, equivalence, timing, the power grid and the
physical checks. Three more checks of the project's own cover what it does
not: a scan shift through every chain of a netlist, the control outputs of
the RTL and of a netlist through reset, and the figures of a placed or
routed layout that the specification limits. Each prints its progress,
ends with a ``PASS`` or ``FAIL`` line and exits non-zero on failure. A
missing input, a line it cannot read or an error of the tool it runs is a
failure. ``tools/checks.mk`` holds the commands, and ``tools/README.rst``
says which tool runs each one. A fourth check, the sequential equivalence
of the register copies, runs with the flow and is described last.

Running the checks
------------------

You run every check from the project's root. By default they take the
stitched netlist and its chain report, and the final layout (the ECO's
DEF and GDS with the route stage's decap report). You can point them at
any other netlist or layout, for example
``make check-scan CHECK_NETLIST=build/flow/eco.v``. A netlist must be
checked against the chain report of the run that made it. For a layout
before routing, such as ``stitch.def``, you set ``CHECK_GDS`` and
``CHECK_DECAP_REPORT`` empty, and the decap count is left out.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - target
     - what it runs
   * - ``check-scan``
     - scan shift of ``CHECK_NETLIST`` (``build/flow/stitch.v``) against
       ``CHECK_SCAN_REPORT`` (``build/flow/scan_chains.rpt``)
   * - ``check-reset``
     - ``check-reset-rtl`` on ``rtl/files.f`` and ``check-reset-netlist``
       on ``CHECK_NETLIST``
   * - ``check-layout``
     - layout figures of ``CHECK_DEF`` (``build/flow/eco.def``), with the
       decaps of ``CHECK_GDS`` (``build/flow/eco.gds``) and
       ``CHECK_DECAP_REPORT`` (``build/flow/decap.rpt``)
   * - ``checks``
     - all three
   * - ``checks-bad``
     - each check on its bad inputs, passing only when the check fails

Each check writes its logs into its own folder under ``build/checks/``, and
each log is named after the netlist or layout it checked.

Spare cells
-----------

The spares stage places clusters of spare cells after global placement,
named ``spare_<unit>_<column>_<row>_<kind>_<n>``. A metal-only ECO takes
some of them into use (21 in release 2.1, listed in
``build/eco/spares_used.txt``). Every check that reads a netlist or a
layout finds the spares by their connections, not by their names, with
``tests/checks/spare_use.py`` for a netlist and
``tests/checks/spare_rule.tcl`` for a layout in the layout tool. The Python
module takes the unused rule from ``flow/spare_cells.py``, which the flow
shares, and adds the used class. Both hold the same rule. An unused spare
has one of these structures:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - kind
     - structure
   * - spare gate
     - a logic cell whose every input is driven by a tie cell and whose
       output drives no pin and no port
   * - spare flop
     - a scan flop whose D is driven by a tie cell and whose output
       reaches only scan inputs and ``scan_out`` ports, through buffers
       and inverters
   * - spare clock gate
     - a clock gate whose enable is driven by a tie cell and whose
       ``GCLK`` drives nothing
   * - spare tie
     - a tie cell that drives unused spares alone

A used spare is a cell named ``spare_`` that has become logic. Its data
inputs (every input of a gate, D of a flop, ``ENA`` of a clock gate) are
all on logic nets, driven by a cell other than a tie or by an input port,
and its output drives logic. For a flop that means a load beyond the scan
path, which the flop keeps. A tie is never used.

A cell must be named ``spare_`` exactly when it is an unused or a used
spare. A cell named ``spare_`` that is half one and half the other fails
as half used, for example a gate with one input still on a tie and its
output driving logic, a flop with D on logic and its output on the scan
path alone, or a flop with D on a tie and its output driving logic. A
logic cell with an unused spare's structure fails for its name. Note that
a half-used cell usually breaks its neighbours too. Its tie then drives a
cell that is not an unused spare, and the gate that drove a flop's D drives
nothing once the D is moved back to a tie.

The output condition of the spare flop is needed because the synthesized
design has scan flops of its own with a tied D (constant register bits
such as ``u_rescale.own_q_address[4]``), and those drive logic. The
macros' pins are read as loads, so a register that drives only an SRAM
address is not taken for a spare.

Each check prints the spares it found by use and kind as it runs. On the
layouts of both releases:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - kind
     - release 2.0, unused / used
     - release 2.1, unused / used
   * - gates
     - 1,240 / 0
     - 1,223 / 17
   * - flops
     - 124 / 0
     - 120 / 4
   * - clock gates
     - 62 / 0
     - 62 / 0
   * - ties
     - 124 / none
     - 124 / none

Scan shift
----------

``tests/scan/scan_chains.py`` reads the chain report, every line of it, and
writes the chain constants (length, inversion parity, clock and scan ports)
as a package for the testbench ``tests/scan/scan_tb.sv``. The report must
list 17 chains that use each ``scan_in`` and ``scan_out`` bit once, and
each chain's flop lines must agree with its declared length and inversion
count. The script also reads the netlist, holds its spares to the rule and
requires every spare flop, used or unused, on exactly one chain of the
report. The ECO keeps the chains, so a used spare flop stays where the
report has it.

The testbench runs the netlist with the kit's cell models and without
delays. ``scan_en`` and ``test_mode`` are held at 1, both resets are held
released, and both clocks run at 10 ns. Every chain is shifted at once, and
``scan_in`` is driven and ``scan_out`` sampled at the falling edge of the
chain's clock. Chain n receives 8 + n zeros, a single one, and then 0011
repeated, for the longest chain's length plus 65 cycles. Because the single
one arrives one cycle later on each chain, a link crossed between two chains
of equal length also shows.

A chain passes when the single one leaves ``scan_out`` exactly its reported
length after it entered, the output during the zeros shows the reported
inversion parity, and every later output bit equals the input delayed by
the length and inverted by the parity.

Control outputs through reset
-----------------------------

``tests/reset/reset_tb.sv`` runs the design in functional mode with
``clk`` at 1 ns and ``ring_clk`` at 10 ns, started 3.3 ns later. No input
offers a transfer and both sinks are ready. Both resets are held low for
80.4 ns and then released, and the run continues for 3,000 ``clk`` cycles.
The same testbench runs on the RTL and on a netlist with the kit's cell
models, starting from unknown register values.

Before the netlist simulation, ``tests/reset/spare_flops.py`` counts the
spare flops by unit, unused and used. Unused spare flops have no reset and
hold whatever they shift in, so they are exempt from reset. Used spare
flops carry registers of the ECO and are simulated like any other logic.
The script fails when the output of a flop named ``spare_`` reaches
anything but a scan input or a ``scan_out`` port while the flop is not a
used spare, and on any other break of the spare rule.

While a reset pin is low, from the second rising edge of its clock on,
``in_ready`` and ``out_valid`` (core) and ``ring_in_ready`` and
``ring_out_valid`` (ring) must be 0. From the release on, ``in_ready``,
``out_valid``, ``out_last``, ``ring_in_ready``, ``ring_out_valid`` and
every bit of ``scan_out`` must be neither X nor Z at any falling edge of
``clk``. Each output that fails is listed with the number of cycles and
the first time it was unknown.

Layout figures
--------------

``tests/checks/layout_figures.tcl`` runs in the layout tool on a DEF and
reports the following:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - figure
     - how it is counted
   * - SLVT share
     - SLVT cells over all standard cells, tie cells included, taps and
       fill left out. The check fails above 25%.
   * - utilization
     - standard cell and macro area over the core area, reported only
   * - clock tree
     - a clock has a tree when none of its register clock pins sits on the
       port's own net and they spread over more than one net. Without a
       tree the script says so and reports no latency or skew.
   * - estimated insertion delay
     - earliest and latest clock arrival at the register and macro clock
       pins at the slow corner, in functional mode, with propagated clocks,
       wire loads estimated from the placement and the constraints' 5%
       derates
   * - estimated skew
     - the clock's worst setup skew at the slow corner and worst hold skew
       at the fast corner, with the clock uncertainty, the derates and
       pessimism removal included

The script also holds the layout to these rules, and reports every
failure before it exits:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - rule
     - how it is checked
   * - spares
     - counted by unit (from the name), use and kind, and held to the
       spare rule
   * - spare flop clock
     - ``CLK`` of every spare flop, used or unused, on a net of a clock
       port's network, which is followed through buffers, inverters and
       clock gates
   * - spare flop scan enable
     - ``SE`` of every spare flop on the ``scan_en`` port net or behind its
       buffers
   * - clock leaves
     - every net that drives a clock pin, in a clock with a tree, drives
       at most 31 loads, so one pin stays free below the fanout limit of
       32. Before clock tree synthesis the clock has no tree and its
       leaves are not checked.
   * - decaps
     - the ``DECAP*`` instances of the DEF, the sum of the per-master
       lines of the decap report, and the ``DECAP*`` cell references in
       the GDS top cell (counted with the KLayout Python module by
       ``tests/checks/gds_decaps.py``) must be equal

Both clock figures are estimates that serve to compare one placement with
the next. They are far wider than the extracted figures (on the release 1.0
layout, 278 to 374 ps and 125 ps of setup skew for ``clk``, against 235 to
260 ps and 25 ps at the register clock pins), so never quote them for the
clock tree. ``make clock-tree`` gives the extracted arrival per corner, from
a sign-off run's netlist and parasitics, without derates or uncertainty. It
writes ``doc/clock_tree.rst``, which the integration notes include.

Register copies
---------------

The clone stage copies the scheduler's frame-phase registers by location
after global placement. The equivalence checker's proof against the RTL
does not follow such copies, so the proof is a chain of three links:

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - target
     - proves
     - by
   * - ``equivalence-place``
     - the netlist before cloning (``place.v``) against the RTL, after
       reset
     - the equivalence checker
   * - ``clone-equivalence``
     - the stitched netlist (``stitch.v``) against ``place.v``
     - ``flow/sequential_equivalence.py``
   * - ``equivalence-layout``
     - the routed netlist (``FLOW_FINAL``, the ECO's ``eco.v`` by default)
       against ``stitch.v``, register by register from any state
     - the equivalence checker

``make equivalence-stitch`` runs the first two in CI, and
``make equivalence``, which ``make signoff`` calls, runs all three. Each
link holds ``scan_en`` at 0.

``flow/sequential_equivalence.py`` writes each netlist as an AIG with
Yosys and proves the two equal with ABC's ``dsec``, an inductive
sequential check that finds the matching registers itself. Both netlists
are read with the kit's slow-corner Liberty of all three threshold
flavors and are modelled alike:

- Macros and clock gates, whose Liberty gives no function, are cut out.
  Each of their output pins becomes an input named ``instance/pin``, and
  each input pin an output, so both netlists must drive every macro and
  clock gate pin alike.
- A register takes D in a step where its clock net is high. Clocks, gated
  ones included, are inputs like any other, so a register moved to
  another clock or clock gate shows as a difference.
- ``scan_en`` is held at 0 and ``scan_out`` is left out.
- Every register starts at 0.
- Both netlists are held to the spare rule of ``flow/spare_cells.py``
  first, and a break ends the check with exit 2. That rule has no used
  class, because the register copies are made before any ECO. Spare
  gates and spare clock gates are left out, because their outputs are
  open and the other netlist has no such pins.
  Spare flops stay in. With ``scan_en`` at 0 they load their tie, and
  their outputs reach only the scan path, so no output of the model sees
  them. On the stitched netlist the revised AIG holds them (9,369
  registers against 9,244, the 124 spare flops and one register copy),
  and ``dsec`` removes them with the other registers that no output
  depends on.

The inputs and outputs of the two AIGs must match by name before the
proof starts. The script prints ``SEC`` lines as it runs and ends with a
``PASS`` or ``FAIL`` line. Its exit status tells the outcome:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - exit
     - outcome
   * - 0
     - ``dsec`` answered that the networks are equivalent
   * - 1
     - ``dsec`` found a difference
   * - 2
     - anything else: a missing file, a Yosys error, inputs or outputs
       that differ by name, no answer or an undecided one, or no answer
       within ``--timeout`` (900 s by default)

Because every register starts at 0 in both netlists, the proof does not
cover a copy that powers up unlike its original. Each copy takes its
original's synchronous reset, so the two agree once the reset has acted.
The latch inside a clock gate and the contents of the SRAMs are not
modelled, only their pins. Proving the routed netlist against ``place.v``
directly gave no answer in 15 minutes, which is why the chain passes
through the stitched netlist (``runs/equivalence.rst``).

DRC coverage
------------

On ASAP7 the sign-off ``drc`` check does not run the deck over the whole
die. It cuts the die into a grid of windows of about 10 um (13 columns by 20
rows, 260 windows, on this die) and runs the deck on a sample of a fifth of
them, 52 windows, or on 36 where a fifth is fewer. Its report says so in a
note (``the deck ran on 52 of the die's 260 windows``). The sample depends
on the seed and on the GDS, and the same seed on the same GDS draws the
same windows. Another seed draws another sample, which overlaps the first.

``make drc-coverage`` runs the ``drc`` check alone with one seed after
another, one run at a time, until every window has been checked by at
least one run, and counts the windows of the sign-off run too. Each run
goes to ``build/drc/seed-N``, and a finished run of the same GDS is reused,
so you can stop the target and start it again. A stop (Ctrl-C or ``kill``
of the script) ends the current run and still writes the summary of the
finished ones, which then fails. The target takes these variables:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - variable
     - meaning
   * - ``SIGNOFF_CONFIG``
     - sign-off configuration (``signoff/evd.toml``)
   * - ``DRC_GDS``
     - GDS to check, in place of the configuration's own
   * - ``SIGNOFF_OUT``
     - sign-off run of the same GDS whose windows count
       (``build/signoff/evd``). Set ``DRC_SIGNOFF_OUT`` empty to count
       none.
   * - ``DRC_SEEDS``
     - seeds to try, in order (1 to 60)
   * - ``DRC_JOBS``
     - cores of each run (4)

The script places each window from the run's own folder. Every
``drc/window*.gds`` is the cut that the deck read, which holds the shapes
that touch its window and a margin of about half a micron, and the die's
boundary. The centre of the small shapes in the cut gives the window's
column and row, and a cut whose centre lies near a window edge is a
failure rather than a guess. Window n lies in column n % 13 and row n // 13,
counted from the south-west corner.

It writes ``build/drc/coverage.txt`` with the windows and markers of every
run and their union, and fails when a window stays unchecked, when a run
exits non-zero, when its ``drc`` check does not pass or counts a judged
marker, or when a run cannot be read: a report without the sample note, a
cut whose deck log does not end, a number of cuts other than the note's, or
a marker list whose length is not the report's judged and stock markers
added together. Stock markers are those in the rules that stock blocks
break too, which sign-off lists and does not judge.

Bad inputs
----------

Flow netlists are never committed, so ``tests/cases/bad_inputs.py`` makes
the bad netlists and the bad chain report from the current flow outputs.
The small layouts ``tests/cases/slvt_bad.def`` and
``tests/cases/clock_leaf_bad.def``, the bad register copy
(``tests/cases/copies_before.v`` and ``tests/cases/copies_bad.v``) and the
bad spare ``tests/cases/spares_bad.v`` are committed.
The half-used spares are made from the patched release 2.1 layout,
``CHECK_USED_NETLIST`` (``build/eco/patch.v``) with
``CHECK_USED_SCAN_REPORT`` (``build/eco/scan_chains.rpt``) and
``CHECK_USED_DEF`` (``build/eco/patch.def``), whatever layout the other
bad inputs come from. ``make checks-bad`` therefore needs the ECO's
outputs and fails without them. Each half-used spare takes the first used
spare of its kind by name and moves one data input (the first by pin name,
D for a flop) onto the net of a spare tie of its own cluster.
``check-layout-decap-bad`` needs the routed layout, so ``make
signoff-checks`` runs it and CI does not. Each
``-bad`` target fails if the check passes or fails without the expected
message.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - target
     - bad input
     - expected failure
   * - ``check-scan-bad``
     - chain report with chain 4 one flop short (its last flop line
       dropped, length and inversions lowered to match)
     - ``SCAN FAIL chain 4``
   * - ``check-scan-bad``
     - netlist with the scan inputs of the 201st flops of chains 5 and 6
       exchanged, so both chains keep their length
     - ``SCAN FAIL chain 5``
   * - ``check-scan-bad``
     - chain report without the first spare flop that sits inside a
       chain, length and inversions lowered to match
     - ``SCAN FAIL spare flop ... is on 0 chains``
   * - ``check-scan-bad``
     - ``CHECK_USED_NETLIST`` with input A of the first used spare gate
       (``spare_rescale_2_1_and2x2_0``) back on a tie
     - ``SCAN FAIL spare rule: ... is half used: input A on a tie``
   * - ``check-scan-bad``
     - ``CHECK_USED_NETLIST`` with D of the first used spare flop
       (``spare_rescale_2_1_flop_0``) back on a tie
     - ``SCAN FAIL spare rule: ... is half used: D on a tie``
   * - ``check-reset-bad``
     - netlist with the reset input of the gate that feeds
       ``u_obuf.queue_count_q[1]`` left open
     - ``RESET FAIL out_valid``
   * - ``check-reset-bad``
     - netlist with the QN of the first spare flop wired to the B input
       of a NAND2 gate
     - ``RESET FAIL spare flop ... QN drives``
   * - ``check-reset-bad``
     - the half-used spare gate of ``check-scan-bad``
     - ``RESET FAIL spare rule: ... is half used: input A on a tie``
   * - ``check-reset-bad``
     - the half-used spare flop of ``check-scan-bad``
     - ``RESET FAIL spare flop ... is half used: D on a tie, QN drives``
   * - ``check-layout-bad``
     - ten cells, three of them SLVT
     - ``LAYOUT FAIL SLVT share``
   * - ``check-layout-bad``
     - a clock port, two buffers and 33 flops, 32 of them on one leaf
     - ``LAYOUT FAIL clock leaf clk_leaf_0 drives 32 loads``
   * - ``check-layout-bad``
     - ``CHECK_BAD_DEF`` (``build/flow/stitch.def``) with the D of the
       first spare flop on a tie moved onto a logic net
     - ``LAYOUT FAIL spare rule: ... is half used: D on logic``
   * - ``check-layout-bad``
     - ``CHECK_USED_DEF`` with the half-used spare gate of
       ``check-scan-bad``
     - ``LAYOUT FAIL spare rule: ... is half used: input A on a tie``
   * - ``check-layout-bad``
     - ``CHECK_USED_DEF`` with the half-used spare flop of
       ``check-scan-bad``
     - ``LAYOUT FAIL spare rule: ... is half used: D on a tie``
   * - ``check-layout-decap-bad``
     - a copy of ``CHECK_GDS`` with one decap removed from the top cell
     - ``LAYOUT FAIL decap count differs``
   * - ``drc-coverage-bad``
     - the sign-off run's DRC alone, which leaves 208 of 260 windows
       unchecked
     - ``DRC COVERAGE FAIL ... windows unchecked``
   * - ``drc-coverage-bad``
     - a copy of the sign-off run's DRC with one judged ``M2.S.1`` marker
       added to its report and its marker list
     - ``DRC COVERAGE FAIL sign-off found 1 judged markers``
   * - ``clone-equivalence-bad``
     - one phase register before cloning, and after it with a copy that
       takes D from another input
     - exit 1, a difference
   * - ``clone-equivalence-spares-bad``
     - ``copies_before.v`` against a copy with a spare cluster whose NAND
       drives the output gate (which leaves the function unchanged)
     - exit 2, ``SEC FAIL spare rule``

ECO tools
---------

The ECO tools of ``eco/`` are not part of the default build. Run them
only for a functional change on the routed database. ``make vectors-check``
runs the vector generator in a copy and compares the result with the
committed vectors.

``eco/patch_netlist.py`` stops when a register of the start netlist is
missing from the new synthesis, when a clock gate or an output other than
``scan_out`` changes, when a cell or net cannot be read, or when a
``--change`` pattern names no register whose next state changed. ``make
eco-netlist-bad`` gives it a pattern that names no register, which must
fail with that message. ``make eco-equivalence`` then proves the new
synthesis against the changed RTL, the sign-off netlist against the new
synthesis, and the patched layout's netlist, its register copies folded
after their structural check, against the sign-off netlist (only a proof
passes).

What the checks do not cover
----------------------------

The netlist simulations run without delays, so the scan check proves the
order and polarity of every link but not its timing. Shift timing, hold on
the chain links included, is the shift mode of sign-off. The reset check
sees only idle ports and one reset of both domains at once, and its
unknowns are those of the kit's cell models. The bench covers each reset
alone, in mid-traffic. The scan check does not capture or compare
functional data, so it says nothing about test coverage. The layout
figures come from estimated wire loads rather than extracted parasitics,
and sign-off's own skew and latency figures take precedence. The DRC
coverage adds no rule of its own. It runs the same deck on more windows,
and knows which windows a run checked only from the cuts in its folder.
