Decoupling capacitance
======================

The block places ``DECAPx1_ASAP7_75t_L`` to ``DECAPx10_ASAP7_75t_L`` in the
free sites of the standard-cell rows. The kit's Liberty has no figures for
these cells, so their capacitance and leakage come from ngspice runs on the
kit's netlists, in the table of ``doc/decap_cells.rst`` (``make
decap-cells``). The L flavour is used. Its capacitance is within 1.3% of the
R and SL flavours, its leakage lies between theirs, and it counts nothing
toward the SLVT limit.

This note sizes the decap for the droop within one clock cycle at the slow
corner. All figures are at SS (0.63 V, 100 C) unless stated.

Charge per cycle
----------------

The sign-off power of the previous release is 54.0 mW at 1.0 GHz, of which
20.2 mW is in the seven macros. The macro figure rests on typical-only SRAM
views, so it is an estimate. The macros are left out below, because their
charge is drawn at their own supply pins and the block cannot place decap
inside them. That leaves 33.8 mW in the standard cells, of which 5.07 mW is
clock power.

.. math::

   Q = \frac{P}{V f}

.. list-table::
   :header-rows: 1

   * - share
     - power (mW)
     - charge per cycle (pC)
   * - block
     - 54.0
     - 85.7
   * - standard cells
     - 33.8
     - 53.7
   * - clock tree and register clock pins
     - 5.07
     - 8.05
   * - data logic
     - 28.7
     - 45.6

Burst at the clock edge
-----------------------

Local capacitance must supply the charge that is drawn faster than the grid
and the package can deliver it. The burst is taken as the first 100 ps after
the clock edge, with these assumptions:

* The clock tree and the register clock pins draw all of their charge
  within the burst (8.05 pC).
* The data logic draws its charge evenly over the first 500 ps of the cycle,
  so the burst holds 20% of it (9.12 pC).

The burst charge is then 17.2 pC. The droop allowed within the cycle is 5% of
the supply, 31.5 mV at SS. That limit is the block's own choice and is not a
limit of the specification.

.. math::

   C_{need} = \frac{Q_{burst}}{\Delta V} = \frac{17.2\ \text{pC}}{31.5\ \text{mV}} = 545\ \text{pF}

Even the clock charge alone needs 255 pF. The cells' capacitance at 1 MHz
holds over the burst. ``flow/decap_cells.py --frequency 1e10`` gives
4.62 fF for ``DECAPx10_ASAP7_75t_L`` at SS, 2% below its 1 MHz figure.

Capacitance already present
---------------------------

Cells that do not switch in a cycle hold their rails through their on
transistors and give capacitance between VDD and VSS. The sample in
``doc/decap_cells.rst`` gives 0.716 fF per cell at SS for ``INVx1`` and
``NAND2x1`` in both input states. This figure is taken from the smallest
gates, so it is low for the block's mix. With about 80,000 logic cells and a
non-switching share of 85%, the cells give 68,000 x 0.716 fF = 48.7 pF.

The power grid gives little. The estimate below is rough. It takes a
dielectric constant of 3.9, a wire thickness of twice the layer's minimum
width (M1 at the extracted 36 nm), and doubles the parallel-plate term for
fringe. The M1 and M2 rails are counted at 0.010 fF per um of each gap
between a VDD and a VSS rail, because the cells' own wires screen most of
that gap.

.. list-table::
   :header-rows: 1

   * - part
     - geometry
     - capacitance (pF)
   * - M1 rails
     - 721 gaps of 121.662 um
     - 0.88
   * - M2 rails
     - on the M1 rails
     - 0.88
   * - M5 pairs
     - 0.12 um, 0.072 um apart, 22 pairs of 194.670 um
     - 0.20
   * - M6 pairs
     - 0.288 um, 0.096 um apart, 36 pairs of 121.662 um
     - 0.20
   * - M7 to M9 pairs
     - 0.544 um and 1.6 um straps, wide spacing
     - 0.08
   * - crossings M5 to M9
     - VDD over VSS where straps cross
     - 0.29
   * - total
     -
     - 2.5

The decap to add is 545 - 48.7 - 2.5 = 494 pF.

Decap that fits
---------------

The densest cell, ``DECAPx10_ASAP7_75t_L``, gives 4.71 fF in 0.321 um2, or
14.7 fF/um2. The smaller cells give less (8.5 fF/um2 for ``DECAPx1``,
13.2 fF/um2 for ``DECAPx4``). The 494 pF would take 33,600 um2 of
``DECAPx10``, which is five times the free area of the rows and more than
the whole core.

.. list-table::
   :header-rows: 1

   * - area
     - um2
   * - core
     - 23,684
   * - standard cells
     - 13,719
   * - macros
     - 3,511
   * - free
     - 6,454
   * - kept empty for the ECO stage's repairs (30%)
     - 1,936
   * - available for decap (70%)
     - 4,518

The need does not fit, so the decap is sized by the free area instead. At
least 30% of the free sites must stay empty, so that the ECO stage's hold
and slew repairs can still be placed. The remaining 4,518 um2 holds up to
14,085 ``DECAPx10`` (66 pF). Free sites come in short gaps, and a mix that
fills them with smaller cells gives about 13 fF/um2, or 59 pF. You can plan
on about 60 pF of placed decap, which adds about 14,000 cells to the
placed count.

With 60 pF of decap, 48.7 pF from the cells and 2.5 pF from the grid, the
burst of 17.2 pC would drop the rails by about 155 mV (25%) if the local
capacitance had to supply it alone. The 5% droop therefore cannot be met by
decap alone, and the grid and the package must carry most of the burst.
The dynamic drop has not been simulated. It must be checked with a
vector-based dynamic IR analysis before the 5% figure is relied on.

Leakage
-------

The leakage of the placed decap is small. Every decap cell of the L flavour
leaks about 5.5 pW per fF at SS.

.. list-table::
   :header-rows: 1

   * - corner
     - one ``DECAPx10_ASAP7_75t_L`` (nW)
     - 14,085 cells (nW)
   * - TT (0.70 V, 25 C)
     - 0.0217
     - 306
   * - SS (0.63 V, 100 C)
     - 0.0260
     - 366
   * - FF (0.77 V, 0 C)
     - 0.0254
     - 358

That is under 0.4 uW, about seven parts per million of the block's power.

Placement
---------

Decap cells are placed before detailed routing and locked, so that the removal of fillers in the ECO
stage leaves them in place (design review, row 42). The functional netlists
leave decap out as they leave fillers and taps, and the power netlist keeps
it.
