Metal-only trial on the spares
==============================

The ECO script ``eco/patch.tcl`` maps every new cell of a patch onto a
spare of the routed layout when ``ECO_SPARES=1`` is set. It was tried on a
copy of the release 2.0 database (``build/flow/eco.odb``) with a small
patch written by hand, not produced by a real RTL change: a NAND2 of two
existing nets, an inverter behind it and a flop on ``clk`` behind that,
whose output drives nothing. The run used four threads.

.. code-block:: text

   FLOW patch added 3 cells (1 flops), reconnected 0, removed 0
   FLOW 61 unused spare flops on ungated leaves, spare gates of 13 cells
   FLOW spare spare_output_1_3_nand2x1_0 takes trial_nand, 15.3 um away
   FLOW spare spare_output_1_3_invx1_0 takes trial_inv, 15.4 um away
   FLOW spare spare_output_1_3_flop_0 takes trial_flop, 16.0 um away
   FLOW metal-only change: 3 new cells mapped onto spares
   FLOW patch start cells moved or resized: 0
   FLOW patch touched 6 nets
   FLOW patch drc_violations 0

No cell was added or moved, the scan chain table came out unchanged, and
setup (+5.2 ps) and hold (+6.4 ps) by the flow's extraction stayed as they
were, since the new logic drives nothing that is timed. The first try
stopped on the spares' dont_touch (``ODB-0370``), so the script now lifts
it from a spare and its tie net when it takes the spare.

Not run: sign-off on the patched copy (its ``frozen`` check with
``base_layers``), a patch from a real RTL change, and a flop on a gated
branch or on ``ring_clk``, which the script does not map yet (it takes
only spare flops on ungated leaves of ``clk``, as ``eco_flop`` accepts
only flops on ``clk``).
