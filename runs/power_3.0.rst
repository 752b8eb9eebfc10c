Power of release 3.0
====================

Release 2.1 draws 54.3 mW on the workload (sign-off ``power``, TT, its
recorded run on commit 11423f7). Release 3.0 must draw at most 48.9 mW,
10% less, with the function, the clock and the outline unchanged. Every
figure below is sign-off's own ``power`` check (``signoff run
signoff/evd.toml --only power -j 4 --out ...``) on a routed layout built
by ``make layout`` from the named commit, so each layout's netlist is
simulated on the workload for its own activity, new gates and clones
included. The macros' figures rest on their typical-only views and the
fixed ``power.macro_mw`` and are estimates; they are counted apart from
the logic.

Where the power goes
--------------------

runs/power_split_2.1.rst splits release 2.1's 54.3 mW by class and unit.
The macros draw 20.2 mW (11.6 mW fixed, 8.6 mW from their views), which
no logic change moves, so the 5.4 mW must come from the logic's 34.1 mW.
Leakage is 1.07 mW, 0.90 mW of it in the macros' views, so a change of
threshold flavour moves under 0.2 mW at TT. The split gives:

- 4,836 registers with an enable on the free-running clock draw 7.10 mW,
  and their outputs toggle 0.055 times a cycle. A flop behind a closed
  gate draws about 0.12 uW against about 1.2 uW on the free-running clock.
- The rescale unit's 2,186 plain pipeline flops draw 3.40 mW, and its
  stages hold valid data in 16% of the cycles (a count in the RTL
  simulation of ``+test=workload``).
- The ``clk`` root tree draws 5.41 of the 5.61 mW of clock power. The group
  state, 1,369 flops already behind gates, draws 0.17 mW.

Attempts
--------

.. list-table:: Power on the workload by class (mW, TT)
   :header-rows: 1

   * - layout
     - macro
     - clock
     - sequential
     - combinational
     - leakage (in all)
     - total
   * - release 2.1, recorded run on 11423f7
     - 20.16
     - 5.61
     - 12.87
     - 15.68
     - 1.07
     - 54.33
   * - release 2.1 RTL laid out afresh (492f87e)
     - 20.17
     - 5.42
     - 13.06
     - 15.37
     - 1.07
     - 54.02
   * - 1: rescale unit and output buffer gated (RTL of 07a2a58, released as c0a49a7)
     - 20.20
     - 4.13
     - 9.72
     - 14.27
     - 1.07
     - 48.32
   * - release 3.0 (83b7535): attempt 1's RTL, 62 spare clusters and 55% decap fill, recorded run
     - 20.20
     - 4.18
     - 9.67
     - 14.02
     - 1.06
     - 48.08
   * - 2: also the array cells (trial, not taken)
     - 20.25
     - 3.42
     - 6.76
     - 14.12
     - 1.06
     - 44.55

The fresh layout of release 2.1's RTL reads 0.3 mW below the recorded
run; its tree and repairs differ a little.

Attempt 1 puts 42 clock gates on the rescale unit and the output buffer
(doc/specification.rst, Clock gating): the factor, Q collection and Q
factor registers, the square root's and column multipliers' stages gated
by their valid, and the output buffer's rows, queue, completion and write
data, each enable opened in reset where a synchronous reset acts. The
estimate from the split and the measured load rates was 3.2 mW. The run
measured 5.70 mW below the fresh layout: the rescale unit 4.93 mW (clock
1.07, sequential 2.79, combinational 1.08) and the output buffer 1.25 mW,
while the other units moved by under 0.2 mW each. The measured saving is
larger than the estimate because the gated stages no longer load
don't-care data, so the logic behind them stops switching, and their
leaf buffers go quiet. Sign-off slack on that layout was +11.3 ps setup
and +6.2 ps hold (``--only slack``), so it was taken for the release.

Release 3.0 is attempt 1's RTL laid out again with the spare and decap
stages changed (runs/release_3.0.rst); its recorded run measured 48.08
mW, 0.24 mW below attempt 1's layout, from a different tree and repair.

Attempt 2 adds 69 gates on the array cells' enabled registers (about
2,700 flops). Four of the new gated nets had 32 sinks, which the tree
builder drove straight from the gate, so the layout failed its free-pin
rule for clock leaves until a step that splits such a leaf between two
buffers was added to the tree stage. The run measured 44.55 mW, 3.8 mW
below attempt 1 (array cells 3.4 mW, mostly sequential). The estimate was
2.9 mW. The layout ended with the flow's setup slack at -2.5 ps, and its
sign-off slack was not run before the release layout had to start, so
the array's gates and the leaf split are kept for a later change and
are not in release 3.0.

Leakage at SS
-------------

Leakage is a small part of the total at TT, sign-off's default corner.
The same check at SS (a copy of the configuration with ``[power] corner =
"SS"``) gives:

.. list-table:: Leakage (mW)
   :header-rows: 1

   * - release
     - TT
     - SS
     - run
   * - 2.1
     - 1.07
     - 2.22
     - recorded layout (5b4be70fd2ad), ``--only power`` at SS
   * - 3.0, earlier layout (c0a49a7)
     - 1.07
     - 2.24
     - its record layout (DEF f73994f636b1), ``make power-ss``
   * - 3.0 (83b7535)
     - 1.06
     - 2.14
     - record layout (DEF e049b8f71622), ``make power-ss``

At SS the whole block draws 49.29 mW in release 2.1, 44.54 mW in release
3.0's earlier layout and 44.16 mW in release 3.0, since the dynamic power
falls with the supply. No cell changed flavour for power; the leakage at
SS follows the repair's SLVT cells, 9.4% of the cells in the earlier
layout and 8.3% in release 3.0 (the flow's report), which gives release
3.0 80 uW less than release 2.1 at SS.

Not done
--------

The vector accumulator (valid in 65% of the cycles) and the deskew delay
lines (35 to 47%) are not gated. No figure above includes glitch power,
since sign-off's activity comes from a simulation without cell delays.
