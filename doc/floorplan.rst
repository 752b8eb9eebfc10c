EVD floorplan
=============

The block is a rectangle 1.6 times as tall as it is wide. The four
``fakeram_256x64`` stand in one column against the west edge, the input
buffer's pair in the north half and the output buffer's pair in the south
half, with their pins facing east into the logic. The triangular array fills
the middle, and the three ``fakeregfile_64x64`` stand in a column against the
east edge from the north-east corner down, with their pins facing west, so
that the rescale unit between the array and the register files closes the
step loop in a short ring. Both streams enter on the west edge across the
SRAMs, and the ring node, clocks, resets and scan ports sit on the south
edge.

``flow/floorplan.tcl`` builds all of this from the synthesized netlist, and
``flow/check_floorplan.py`` holds every placed layout to it in CI.

Outline
-------

The outline is frozen with the RTL. ``flow/settings.tcl`` gives it as fixed
numbers: a core of 121.662 x 194.670 um (2,253 sites by 721 rows) in a die
of 125.982 x 198.990 um. The margin of 2.16 um on every side is a whole
number of sites, rows and M4 tracks. The sign-off limits hold the die to
25,070 um2, and the floorplan check fails on any other core or die.

The outline was derived once, from the synthesis of the RTL at commit
47ef4f1, by summing the LEF area of every standard cell and of the seven
macros, dividing by the starting utilization, and taking the width and
height from the aspect ratio:

.. math::

   A_{core} = \frac{A_{cells} + A_{macros}}{0.52}, \qquad
   W = \sqrt{A_{core} / 1.6}, \qquad H = 1.6\,W

W was rounded to whole sites (0.054 um) and H to whole rows (0.270 um).
That synthesis gave these figures:

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - synthesized cells
     - 66,971, of which 7,249 registers
   * - standard-cell area
     - 8,804.6 um2
   * - macro area (4 x 16.72 x 42.0 + 3 x 8.36 x 28.0)
     - 3,511.2 um2
   * - core
     - 121.662 x 194.670 um
   * - die
     - 125.982 x 198.990 um (25,069.2 um2)
   * - utilization at the floorplan
     - 0.5200
   * - height over width
     - 1.6001

The floorplan stage still sums the area of the netlist it reads, and
``build/flow/floorplan.rpt`` and the stage log give the utilization that it
reaches in the frozen outline, beside the 0.52 of the freeze. That figure
moves with every change of the RTL, and the check reports it without
failing on it. The RTL of commit 00c9ced, with U in Q1.23, synthesizes to
10,952.5 um2 of standard cells and fills 0.6107 of the frozen core at the
floorplan and 72.6% of it after routing. The layout's own figures (utilization after scan, repair and
the clock tree) are larger, because scan flops and repair buffers are added
after the floorplan.

Macros
------

A single SRAM column needs a core of 4 x 42.0 um plus three gaps of 1 um,
which is 171 um. The floorplan stage compares this with H. When the core is
tall enough, the input pair is stacked down from the north edge and the
output pair up from the south edge, all in orientation MY (pins east). When
it is not, each pair stands side by side in its corner, the west SRAM in MY
and the east one in R0, so that both face a shared channel 18.2 um wide.

Every macro is placed by its master and by the unit in its instance path, so
the script holds for any hierarchical name that the RTL gives them. Macro
y positions are on the 0.048 um M4 grid, so that their M4 pins lie on tracks.

.. list-table::
   :header-rows: 1

   * - rule
     - value
   * - keep-out, pin side only
     - 2.0 um, hard, with the rows under it cut
   * - gap between stacked macros
     - 1.0 um, soft blockage
   * - shared channel of an SRAM pair
     - 18.2 um, soft blockage between the two keep-outs
   * - shortest row kept
     - 14 um, since shorter rows beside a macro get no tap
   * - tap cells
     - TAPCELL_ASAP7_75t_R every 25 um, and at every row end

Pins
----

The 134 stream pins stand on the west edge in the stream switch's order,
north to south: ``in_valid``, ``in_ready``, ``in_last``, ``in_data[63]``
to ``in_data[0]``, then ``out_valid``, ``out_ready``, ``out_last``,
``out_data[63]`` to ``out_data[0]``. The input pins are spread over the
north half and the output pins over the south half. A pin whose track
crosses an SRAM (or lies within 1 um of one) is on M6, since the SRAMs block
M1 to M4 and M5 runs north to south. The others are on M4. The M6 tracks
under the M6 supply straps are skipped, so every M6 pin has a free route
across its SRAM.

The other 76 signal pins stand on the south edge on M5, east of the SRAMs,
west to east: ``scan_en``, ``test_mode``, ``scan_in[0]`` to
``scan_in[16]``, ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``, the ring's
input link, its output link, and ``scan_out[0]`` to ``scan_out[16]``. The
M5 tracks under M5 straps are skipped.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - layer
     - shapes
     - width (um)
     - pitch (um)
   * - M1, M2
     - rails on every row boundary
     - 0.018
     - 0.54
   * - M5
     - straps, and the macro grid over each macro's M4 supply pins
     - 0.12
     - 5.4
   * - M6
     - straps
     - 0.288
     - 5.4
   * - M7
     - straps
     - 0.544
     - 10.8
   * - M8
     - mesh
     - 1.6
     - 21.6
   * - M9
     - mesh, the block's supply pins
     - 1.6
     - 21.6

Vias between M6 and M7 use a cut pitch of 0.34 by 0.08 um and those between
M8 and M9 a pitch of 0.114 um, because the grid tool's default arrays break
the via spacing rules above M6. Signals route on M2 to M7 only.

Scan
----

Every flop is swapped for the SDFH scan flop of the same drive and flavor
right after the floorplan. Until the chains are stitched, each scan input
reads its own flop's output, which loads the flop as the chain will. After
global placement the flops of each clock are cut into columns of equal
count (16 on ``clk`` and one on ``ring_clk``), and each chain runs north
through the west half of its column and back south through the east half,
so that both ends lie near the south edge. The stages of a synchronizer
stay together and in order, so that no chain ends on a first stage.

SDFH has only an inverted output, so each link between two flops inverts,
apart from links inside a synchronizer that pass an inverter.
``build/flow/scan_chains.rpt`` lists every chain with its clock, length,
ports and the polarity of each link, and the CI check reads it.

Spare cells
-----------

The layout carries spare cells so that the next functional change can be
made in the metal layers alone. They are sized from the change of release
1.1, the last functional change, which added 998 gates (389 inverters, 140
AND and 160 OR gates of two to five inputs, 67 NAND and NOR gates, 74
AND-OR and OR-AND gates) and 80 flops, and needed 11 new clock leaves.

The core is cut into tiles of 18 x 18 um (7 columns by 11 rows), and the
62 tiles that hold the most registers after global placement get one
cluster each, at the centroid of those registers. The count is fixed, so
that it does not follow the placement: releases 2.0 and 2.1 gave a
cluster to every tile with 40 registers or more, and the rebuilt placement
of release 3.0's earlier layout (commit c0a49a7) had only 61 such tiles. Each cluster is named by
the unit whose registers lead its tile (``spare_<unit>_<column>_<row>``)
and holds:

.. list-table::
   :header-rows: 1

   * - cells
     - count per cluster
     - connections
   * - INVx1, BUFx2
     - 4, 1
     - inputs tied low, output open, dont_touch
   * - NAND2x1, NOR2x1, AND2x2, OR2x2
     - 2 each
     - inputs tied low, output open, dont_touch
   * - AND4x1, OR4x1, AO22x1, OA22x2, AOI22x1, XOR2x1, MAJx2
     - 1 each
     - inputs tied low, output open, dont_touch
   * - SDFHx1 (scan flop)
     - 2
     - D tied low; CLK on ``clk`` and on the nearest gated branch of one
       group (groups alternate by tile), or both on ``ring_clk`` in the
       ring node; SE on ``scan_en``; SI and QN in a scan chain
   * - ICGx1 (clock gate)
     - 1
     - enable tied low, test enable on ``scan_en``, CLK on the clock,
       output open
   * - TIELOx1
     - 2
     - each drives about half of the cluster's tied inputs, under 32

The spare flops and clock gates have no dont_touch, because the clock tree
builder must reach their clock pins. Since they go in before the scan
stitch, the chains, their hold repair and the chain table include them,
and a change only has to connect D and QN. Every clock leaf is built with
at most 28 sinks, and the clock tree stage moves any sink that repair
adds beyond 30 to a sibling leaf of the same parent, so every leaf has a
free pin for a new sink below the fanout limit of 32.

The layout of release 3.1 holds 62 clusters: 1,240 gates, 124 flops, 62
clock gates and 124 tie cells, about 190 um2 (figures of the spare stage,
``build/flow/spares.rpt``, and of ``make check-layout``, which fails below
62 clusters), in 62 of the 68 tiles that hold registers. The gates cover release
1.1's count but not its mix (it would have needed 389 inverters against
248). The distance from any register of a unit to the nearest cluster,
measured centre to centre in x plus y, is at most:

.. list-table::
   :header-rows: 1

   * - unit
     - distance (um)
   * - input buffer
     - 21.0
   * - scheduler
     - 21.0
   * - boundary cells
     - 30.8
   * - internal cells
     - 23.3
   * - rescale
     - 25.2
   * - output buffer
     - 17.7
   * - ring node
     - 19.6

The spare stage fails if any unit lies farther than 40 um. The hand-off
carries the table of every spare (``evd_spares.txt``) with its cell, kind,
place and region.

Decoupling capacitance
----------------------

The decap is sized for the droop within one clock cycle at SS (0.63 V).
The kit's Liberty has no decap cell, so the capacitance and leakage of the
kit's decap and logic cells come from ngspice runs on its cell netlists,
in doc/decap_cells.rst (``make decap-cells``).

The sign-off power of release 3.1, 48.5 mW at 1.0 GHz (its recorded run,
runs/release_3.1.rst), is 76.9 pC per cycle at 0.63 V. The macros draw
their 20.3 mW (an estimate) at their own supply pins, which leaves 44.7 pC
for the standard cells, 6.81 pC of it in the clock tree (4.29 mW). Local
capacitance must supply what is drawn in the first 100 ps after the clock
edge: all of the clock charge and a fifth of the data logic's, taken as
spread over the first 500 ps, together 14.4 pC. For a droop of 5% of the
supply (31.5 mV, the block's own choice, since the specification sets no
dynamic limit) that needs 457 pF. The cells that do not switch in a cycle
give about 49 pF (0.72 fF per cell for the smallest gates, 85% of about
80,000 cells), and the grid about 2.5 pF by a rough plate and fringe
estimate. The 405 pF left would take 28,000 um2 of DECAPx10, four times
the free area of the rows, and the placed decap's 20.9 pF at SS is 5% of
the 457 pF, so decap alone cannot hold the droop to 5%, and the grid and
the package must carry most of the burst. No dynamic drop analysis was
run. Release 2.1's 54.3 mW gave 86.2 pC per cycle and needed 571 pF by the
same reckoning, so the clock gates of release 3.0 took a fifth off the
burst.

The decap is therefore placed where the burst is drawn, and the rest of
the free sites is kept for repair. The route stage, after its repair and
before detailed routing, looks at each gap in the rows within 4 um of a
clock tree buffer or clock gate, a register of the array (whose
multiply-adds fill the space between them) or a macro, and fills at most
65% of it, from its west end, with DECAPx10, DECAPx6 and DECAPx4 cells
(R flavour, which the kit's empty cell models name). Gaps narrower than a
DECAPx4 stay empty. The cells are locked, because they are of the
fillers' class, and the ECO stage and the ECO script remove fillers by
name. The functional netlists leave decap out as they leave fillers and
taps, and the power netlist ``evd_pg.v`` keeps it.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - source
   * - decap cells
     - 7,584 (1,400 DECAPx10, 2,886 DECAPx6, 3,298 DECAPx4); release 3.0: 6,618; release 2.0 and 2.1: 6,281 (1,525, 2,276, 2,480)
     - ``build/flow/decap.rpt`` of the record run's layout
   * - area
     - 1,521 um2, 6.4% of the core (release 2.0: 1,315 um2)
     - the same, 104,184 sites of 0.0146 um2
   * - free sites left empty
     - 293,958 of 398,142 (74%)
     - the same
   * - capacitance
     - 20.9 pF at SS, 24.1 pF at TT (release 2.0: 18.2 and 21.0 pF)
     - counts times doc/decap_cells.rst
   * - leakage
     - 89 nW at SS, 74 nW at TT
     - counts times doc/decap_cells.rst

The input buffer's head and frame registers of release 3.1 take 4.4% more
cell area, and at the same placement density the gaps beside the clock
tree, the registers and the macros are shorter. Filling 55% of each gap,
as release 3.0 did, placed 5,577 cells and 14.69 pF. Filling 65% gives
2.7 pF more than release 2.0 and keeps three quarters of the free sites
empty for repair. ``make check-layout`` fails below
18.24 pF at SS, release 2.0's figure by the same table.

With the placed decap the burst would drop the rails by about 200 mV if
the local capacitance had to supply it alone, so the figure that matters
is the package's and the grid's, which a dynamic analysis must give.
Sign-off's power figure leaves out the decap's leakage, under 0.1 uW,
and its static IR analysis sees no decap at all, since a static drop does
not depend on it.
