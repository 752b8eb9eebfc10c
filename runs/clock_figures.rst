Clock figures of release 1.0
============================

The layout figures check on the release layout (``make check-layout
CHECK_DEF=build/flow/eco.def``) printed a clock insertion of 278 to 374 ps
and a skew of 125 ps for ``clk``, while the README gave a skew of 13.5 ps
from the sign-off run. The two are different quantities. The check estimates
the wires from the placement, keeps the constraints' 5% derates in every
arrival, and reports the worst setup skew between a launching and a
capturing clock pin, clock gates included, which also holds the 30 ps setup
uncertainty. The README's figures are those of sign-off's ``clocks`` check,
on extracted parasitics.

The same skew report on extracted parasitics shows where most of the 125 ps
comes from. Run by hand in a session of ``flow/signoff_session.tcl`` on the
earlier sign-off run ``build/signoff-final`` (the final layout of commit
1b97a03), with derates, it gave:

.. code-block:: text

   Clock clk
     248.4 source latency u_core_reset_sync.u_sync.stage_q[1]$_DFF_P_/CLK ^
    -148.2 target latency u_ibuf.u_bank0.u_clock_gate.u_icg/CLK ^
      30.0 clock uncertainty
     -13.3 CRPR
   --------------
     116.8 setup skew

The capturing pin is a clock gate's, which sits high in the tree, and the
uncertainty adds 30 ps. Neither is skew between registers.

``make clock-tree SIGNOFF_OUT=/work/main/build/signoff/evd`` timed the
release run's own netlist with its SS, TT and FF parasitics, one corner per
session, with the functional constraints and then without derates. Each
session first read the run's worst slacks again, which fixes the setting:

.. code-block:: text

   FLOW worst setup slack 12.81 ps, 12.81 ps in the sign-off report
   FLOW worst hold slack 23.43 ps, 23.43 ps in the sign-off report
   FLOW SS clk registers: 9063 clock pins, arrival 235.1 to 260.3 ps, skew 25.1 ps
   FLOW SS clk macros: 10 clock pins, arrival 224.3 to 260.8 ps, skew 36.4 ps
   FLOW SS ring_clk registers: 111 clock pins, arrival 85.2 to 91.4 ps, skew 6.2 ps

The TT session read 12.74 ps of hold slack against the report's 12.73 ps,
and the FF session 6.71 ps, as reported. The table of all three corners is
in ``doc/clock_tree.rst``, which the integration notes include.

.. list-table:: ``clk`` and ``ring_clk`` at SS on the release layout
   :header-rows: 1

   * - figure
     - layout check, estimated
     - extracted, ``make clock-tree``
   * - ``clk`` insertion
     - 278.2 to 373.5 ps, every clock pin, with derates
     - 235.1 to 260.3 ps at registers, 224.3 to 260.8 ps at macros
   * - ``clk`` skew
     - 125.2 ps, worst setup pair, with uncertainty and derates
     - 25.1 ps over all registers, 36.4 ps over the macros
   * - ``ring_clk`` insertion
     - 83.3 to 102.9 ps
     - 85.2 to 91.4 ps
   * - ``ring_clk`` skew
     - 41.8 ps
     - 6.2 ps

The check's method was kept, because it serves to compare one placement
with the next before any extraction exists. Its lines now name the figures
as estimates, with wire loads from the placement, derates and uncertainty:

.. code-block:: text

   LAYOUT clk estimated insertion delay 278.2 to 373.5 ps (slow corner, placement wire loads, with derates)
   LAYOUT clk estimated skew 125.2 ps for setup (slow corner), -68.2 ps for hold (fast corner), with uncertainty and derates

The table's skew is the spread of arrival over every pin of a row, an upper
bound on the skew between any two of them. It does not reproduce
sign-off's own ``clock_skew`` figure of 13.5 ps, whose pairing of pins the
sign-off report does not state. The macro rows rest on the macros'
typical-only timing views. Hold at the macro pins and the skew between
related pairs alone were not computed.
