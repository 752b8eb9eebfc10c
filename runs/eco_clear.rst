Counter clear ECO
=================

Release 2.1 adds the ``CLEAR`` register (doc/interface.rst, Clearing the
counters) to release 2.0's routed database as a change in the metal layers
alone. The start is ``build/flow/eco.def``, which ``make layout`` rebuilds
from the tree's own sources and scripts. ``make start-check`` holds the
layout's inputs (``rtl/``, the constraints, ``flow/``, the synthesis script
and hooks, and the flow's make files) to commit 77cf606, and ``make
base-check`` holds the rebuilt DEF to release 2.0's (SHA-256 prefix
f2bd1702b85f). The RTL, model and bench change lives in
``eco/release-2.1.patch``, which make applies to a copy in
``build/eco/src``.

The map before the RTL
----------------------

The ring node's spare cluster ``spare_ring_2_0`` holds two flops on
``ring_clk``, 20 gates of 13 types and a clock gate. Every other cluster
holds one flop on the free-running ``clk`` and one on a gated branch. The
scheme of the specification (Counter clear) was written to fit them:
two ring flops (the held request and the bit beside the iteration word),
two core flops (the armed flag and the clear), resets as logic on D, and
the iteration handshake's own synchronizers and capture strobe.

The counters sit on free-running leaves of ``clk``, so no clock gate had
to be opened. ``eco/counter_reset.py`` traced every counter bit's next-state
cone in release 2.0's routed netlist back to the core reset tree: 48
registers, 194 cone gates and 52 reset pins on three nets.

.. list-table::
   :header-rows: 1

   * - reset net
     - polarity
     - pins
     - new gate
   * - ``net26172``
     - active low
     - 31
     - AND2 with ``clear_q``'s inverted output
   * - ``_010246_`` (trunk)
     - active low
     - 7
     - AND2
   * - ``net2281``
     - active high
     - 14
     - NAND2 of the inverter's input and the inverted clear

The script fails if a bit has no reset pin, if a reset pin's gate reaches
any register but the counters, or if a net has more than 31 pins. The
ring node's logic was mapped by hand onto the spare types
(``eco/release-2.1.tcl``): 14 gates and four flops, with the counter
part's three gates 17 gates in all. The new ring logic reuses the netlist's decode of header bits
7 to 3, its consumed data flit, and the handshake's load, request,
capture and acknowledge nets.

The layout patch
----------------

``eco/patch.tcl`` with ``ECO_SPARES=1`` places each new cell at the centre
of what it connects to and hands its connections to the nearest unused
spare of the same cell. Ring-domain flops go to spare flops whose clock
reaches ``ring_clk`` through buffers alone, core flops to the free-running
flop of a cluster. Only the used spare's ``dont_touch`` is lifted; its tie
net keeps its own. No filler is removed and nothing is legalized, so the
patch routes only the touched nets. From the patch log:

.. code-block:: text

   FLOW metal-only change: 21 new cells mapped onto spares
   FLOW patch start cells moved or resized: 0
   FLOW patch touched 44 nets
   FLOW patch drc_violations 0
   FLOW patch antenna_violations 0
   FLOW patch setup_wns_ps 5.2
   FLOW patch hold_wns_ps 6.5

The flow's own extraction read the same worst setup and hold as release
2.0's ECO stage (+5.2 ps and +6.4 ps), so the new paths are not the worst.

The reference for equiv
-----------------------

Three references were tried for sign-off's ``equiv``, each with the unused
spare flops added and the four new registers named as the spares that
carry them.

.. list-table::
   :header-rows: 1

   * - reference
     - result
   * - the whole synthesis of the patched RTL, spare flops on their 2.0
       clock net names
     - fail: 61 gated spare flops differ (the fresh synthesis numbers its
       nets afresh, so the 2.0 names point at other nets)
   * - the same, each gated spare found again by its clock gate
     - error: 234 registers of the boundary cells undecided (the fresh
       synthesis maps the Newton and ratio multipliers differently from
       the layout's)
   * - release 2.0's synthesis with the ring node's changed and new
       registers' cones from the fresh synthesis (``eco/patch_netlist.py``)
     - fail: six ``SAT_COUNT`` bits differ
   * - the same, after the fix below
     - pass, 6 of 6 items

The six differing bits were a fault of the netlist patch, not of the
layout. On uniform random states, a net of the new synthesis that differs
from ``u_obuf.sat_pulse`` only when ``SAT_COUNT`` stands at 0xFFFF (one
state in 65,536) had the same signature as that register's output, so the
patch tapped it, and the reference's count wrapped from 0xFFFF to 0x8FFC
on a flagged solution while the layout and the RTL hold 0xFFFF. The
random states are now biased to 1 in a quarter of the words and to 0 in
another quarter, so wide terms take both values often. A comparison of
the ring node's next states, reference against layout, on such states
found no difference, and ``equiv`` then passed.

The project's chain: eqcheck proves the fresh synthesis equal to the
patched RTL, and the patched layout's netlist (register copies folded)
equal to the reference. The reference before its spare flops and renames
(``build/eco/eco_synthesis.v``) against the patched RTL gave no answer
within 1,800 s (no relation between the registers found); sign-off's
``rtl`` check covers that link, by proof and by random cycles.

Not done
--------

- The bench cannot see at the ports whether a ring reset clears the held
  bit, nor whether an event at the clear's edge is lost or the clear came
  one edge earlier, so two mutants of the clear logic survive
  (tb/README.rst in the patched copy).
- ``rst_n`` pulses shorter than the specified 5 ``ring_clk`` cycles were
  not simulated with a clear in flight.
