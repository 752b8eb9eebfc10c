Saturation flag ECO
===================

Release 1.1 adds the array's saturations to the saturation flag (design
review, row 19) as a functional ECO on release 1.0's routed database. The
start is ``build/flow/eco.odb``, which make rebuilds from the tree's own
sources and scripts. ``make start-check`` holds every file that builds it
to commit 0f993d7, and CI runs that check on its own clone. The change
itself lives in ``eco/release-1.1.patch``, which make applies to a copy of
the sources in ``build/eco/src``.

The ECO runs in four steps, all from ``make release-layout``:

1. ``tools/synth.tcl`` synthesizes the patched RTL (81,616 cells).
2. ``eco/patch_netlist.py`` simulates the start netlist and the new
   synthesis on 16,384 random states of every register, macro output and
   input, with ``scan_en`` at 0, and pairs the registers by name. The 80 new
   registers and the four ``u_rescale.saturated`` bits whose RTL changed
   get their fan-in cones from the new synthesis. A gate of a cone is
   copied unless a register, macro or repeater net of the start netlist
   carries its signal, in which case that net is tapped. The same patch is
   written onto release 1.0's synthesized netlist as the sign-off netlist
   ``build/eco/eco_synthesis.v``.
3. ``eco/patch.tcl`` applies the patch to the routed database with every
   start cell locked, places the new cells at the centre of what they
   connect to, hangs each unit's new flops on a new leaf buffer beside the
   nearest branch of the clock tree, stitches them into the chains with a
   hold buffer on each new link, and routes the changed nets incrementally.
4. The GDS, the picture and the equivalence chain follow.

Trials
------

Figures are the flow's own extraction on the patched layout (release 1.0
read +7.8 ps of setup and +5.6 ps of hold the same way) unless the row names
a sign-off run.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - trial
     - result
     - cause and what followed
   * - exact test: the rounded sum outside its format, flagged in the
       same cycle (RTL 4021cdf)
     - -147.8 ps after placement
     - The flag's logic sits behind each cell's multiply-add, whose path is
       the design's longest. The test moved to registered values.
   * - exact test on the product's upper bits, registered first (a trial
       RTL, 297 new flops)
     - -23.7 ps after routing
     - The new flops tapped nodes inside the adders (a fanout of 3 on an
       ``INVx1`` cost 18 ps) and loaded the clock leaves (+8.4 ps on the
       launch). The array now tests each value at an end of its format in
       the register that holds it (RTL 664392a, design review, row 30).
   * - end-of-format test, new sinks on existing leaves; first sign-off run
     - +6.1 ps, +3.0 ps hold; sign-off: setup +12.2 ps, hold -3.8 ps, 78
       leaves at fanout 33, 207 nets without parasitics, equiv: 7
       registers differ
     - The new names were written without escapes, the leaves already
       drove 32 pins, five new scan links had no hold margin, and the
       patch had taken taps with ``test_mode`` held, which the reset
       bypass makes wrong. Fixed: escaped names, a leaf per unit, hold
       buffers, no input held but ``scan_en``.
   * - taps on register and macro outputs only
     - +2.1 ps
     - The core reset's synchronizer flop took the reset taps of every new
       flop and drove 20 pins with a slew of 388 ps, so its path to
       ``in_ready`` kept only 2.1 ps. A signal that a tree of repeaters
       spreads is now tapped at the nearest repeater.
   * - taps on any buffer or inverter of an equal signal
     - -26.3 ps
     - A logic inverter on a boundary's critical path took eight more
       loads. Repeaters are now tapped only where a register output or a
       tree of more than 128 pins carries the signal.
   * - as above; second sign-off run
     - setup +11.9 ps, hold +6.4 ps; equiv: 237 registers undecided;
       ``rst_n`` tapped ahead of its input buffer; gatesim of the
       saturation run failed
     - Sign-off's equivalence could not decide the boundary cells'
       multiplier outputs against a fresh synthesis, and again 188 of them
       with the synthesis's operators built as release 1.0's,
       where the equivalence tool proved the pair in seconds. The sign-off netlist is
       now release 1.0's synthesis with the same patch, proved against the
       fresh synthesis. Ports are read behind their input buffers, and the
       patched bench reads the patched copy's vectors, not the root's.
   * - final: chains levelled at 571 or 572 flops
     - +5.3 ps, +5.6 ps hold; sign-off in runs/release_1.1.rst
     -

What changed
------------

The figures are those of the whole sign-off run of the final layout, in
its ``frozen`` check.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells added
     - 1,249: 998 gates (272 of them inverters), 80 scan flops, 160 hold
       buffers on the new scan links, 11 clock buffers
   * - cells removed
     - 21 gates of the old next state of ``u_rescale.saturated``
   * - cells resized, moved
     - 0, 0
   * - nets rerouted
     - 2,180
   * - start nets tapped
     - 712
   * - new clock sinks
     - 80, on 11 new leaves of 4 or 10 flops
   * - scan chains on ``clk``
     - 9 of 571 and 7 of 572 flops (566 to 567 before)

No timing repair ran. The 160 hold buffers are part of the stitch, since
each new flop's leaf is clocked a little earlier or later than its chain
neighbours.

Equivalence
-----------

``make eco-equivalence`` proves the chain with the equivalence tool: the fresh synthesis
against the patched RTL, the sign-off netlist against the fresh synthesis,
and the patched layout's netlist, with the clone stage's copies folded
after their structural check, against the sign-off netlist. Each ended
``equivalent`` with exit 0. The patched netlist proved against the fresh
synthesis directly as well; with the synthesis whose operators were built
as release 1.0's, the equivalence tool ran out
of its 30-minute budget on the boundaries' ``east_rotation``, and the
sequential check of ``flow/sequential_equivalence.py`` gave no answer in 15
minutes, so neither is used.

Not done
--------

No metal-only variant was tried: the change needs new cells. The new cells
were placed by the centre of their connections, not by timing, and no
setup or hold repair ran on them.
