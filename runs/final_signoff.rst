Whole sign-off run
==================

The layout that ``make`` builds from commit 1b97a03 (``make gds views
picture``, then ``signoff run signoff/evd.toml -j 6 --record``) passed every
check: 28 passed, and frozen, antenna, rebuilt, levels, faults and record
were not applicable. The run took 25 minutes. Its last lines:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 497 s
   PASS  ir           2 of 2 items passed, 1346 s
   PASS  drc          3 of 3 items passed, 1351 s
   PASS  mutants      2 of 2 items passed, 1478 s
   figures: bench_cycles_per_solution=384 synth_cells=66964 ... setup_slack_ns=0.006606 hold_slack_ns=0.005877
   SIGNOFF PASS evd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

A second whole run on the same layout, after the figures were recorded
and the open items were gathered in ``signoff/pending``, gave ``SIGNOFF
PASS evd: 29 passed`` with ``record`` passing 16 of 16 items against
``runs/signoff.csv``.

The run before it, on the same RTL with the floorplan of commit c990fac,
passed every check but ``record``, which had no recorded figures yet. Its
router left two spacing markers at an SRAM corner, which the flow's own
report showed and the sign-off ``routing`` and ``drc`` checks did not
count. Commit 1b97a03 cut the rows near every macro and removed them.

.. list-table::
   :header-rows: 1

   * - figure
     - floorplan c990fac
     - floorplan 1b97a03
   * - setup slack, func, SS (ps)
     - +4.2
     - +6.6
   * - hold slack, func, FF (ps)
     - +6.9
     - +5.9
   * - setup slack, shift, SS (ps)
     - +604.8
     - +551.0
   * - router markers
     - 2
     - 0
   * - placed cells
     - 74,039
     - 74,943
   * - IR drop
     - 2.77%
     - 2.77%
   * - power on the workload (mW)
     - 49.3
     - 49.3

The worst functional setup path at the slow corner runs inside the
internal cell u_ic13 of the array, from its multiplicand select to the
stored element of slot 1 (``u_ic13.g_slot[1].u_value``), and meets by
6.6 ps. The worst crossing path,
from the ring's held iteration count to the core's copy, meets its 1 ns
bound by 777 ps. Paths through the SRAMs and their power rest on
typical-only views and are estimates.

The project's own checks on the final netlist and layout all passed:
``make check-scan CHECK_NETLIST=build/flow/final.v`` (17 chains),
``make check-reset-netlist CHECK_NETLIST=build/flow/final.v`` and
``make check-layout CHECK_DEF=build/flow/final.def`` (SLVT 14.1%,
utilization 58.4%, clk insertion 246 to 337 ps and skew 121 ps including
the macros' gated clock pins, against 18.4 ps among registers in the
sign-off ``clocks`` check).
