Checks with spare cells
=======================

The layout of commit aed2131 is the first with spare clusters (1,240
gates, 124 scan flops, 62 clock gates and 124 ties) and locked decaps. The
project's checks did not know these cells. The scan, reset and layout
checks passed without looking at them, and the sequential check of the
stitched netlist against ``place.v`` stopped before its proof, because
every clock gate is cut out with its pins as inputs and outputs, and the
spare clock gates exist in one netlist only::

  SEC revised: 647 inputs, 9369 registers, 1093 outputs, 438490 AND gates
  SEC FAIL inputs differ: only in golden [], only in revised ['spare_boundary_1_5_clock_gate/GCLK', ...]

Cause and fix
-------------

The checks now find the spares by their connections and hold the
``spare_`` names to them (``doc/checks.rst``, section Spare cells). A first
form of the rule took every scan flop with a tied D as a spare flop. On
``stitch.v`` it also matched 17 synthesized flops whose D is tied low,
constant register bits such as ``u_rescale.own_q_address[4]`` that drive
logic, so the spare flop must also have an output that reaches only the
scan path. One more flop, ``u_rescale.own_v_address[5]``, seemed to match
until the netlist reader split the bus connections of the macros, where
its inverter drives ``raddr_in[5]`` of the V buffer.

The sequential check leaves spare gates and clock gates out and keeps the
spare flops, which the proof removes.

Results
-------

Every check ran on the flow outputs of the current build with 4 cores.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - check
     - ``stitch.v``, ``stitch.def``
     - ``eco.v``, ``eco.def``, ``eco.gds``
   * - spares found
     - 1,240 gates, 124 flops, 62 clock gates, 124 ties
     - the same
   * - ``check-scan``
     - 124 spare flops on one chain each, ``SCAN PASS 17 chains``
     - the same
   * - ``check-reset-netlist``
     - 124 spare flops exempt, ``RESET PASS``
     - the same
   * - ``check-layout``
     - ``LAYOUT PASS``, no clock tree yet, decaps not given
     - ``LAYOUT PASS``, 383 clock leaves of at most 30 loads, 6,503 decaps
       in the DEF, the report and the GDS
   * - ``clone-equivalence``
     - ``SEC PASS`` in 71 s (before: exit 2, inputs differ)
     -
   * - ``equivalence-layout``
     -
     - equivalent to ``stitch.v``
   * - ``equivalence-place``
     - ``place.v`` equivalent to the RTL
     -

On the CTS database (``cts.def``) the layout check found the same 383
leaves, the largest at 30 loads. Each bad input failed with its own line:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - target
     - failure line
   * - ``check-scan-bad``
     - ``SCAN FAIL spare flop spare_output_1_3_flop_0 is on 0 chains, not one``
   * - ``check-reset-bad``
     - ``RESET FAIL spare flop spare_boundary_1_5_flop_0 QN drives _089062_/B besides the scan path``
   * - ``check-layout-bad``
     - ``LAYOUT FAIL spare rule: spare_boundary_1_5_flop_0 is named spare_ but D is not on a tie``
   * - ``check-layout-bad``
     - ``LAYOUT FAIL clock leaf clk_leaf_0 drives 32 loads, above 31``
   * - ``check-layout-decap-bad``
     - ``LAYOUT FAIL decap count differs: DEF 6503, report 6503, GDS 6502``
   * - ``clone-equivalence-spares-bad``
     - ``SEC FAIL spare rule: 3 cells of tests/cases/spares_bad.v break it``

The earlier bad inputs (a short chain, crossed links, a cut reset and too
many SLVT cells) still fail with their own lines. The spare rule is not
applied inside the equivalence checker's own runs, whose netlists both
hold the spares and pair them register by register. CI runs none of the
routed-layout checks, so ``check-layout-decap-bad`` runs only with
``make signoff-checks``.
