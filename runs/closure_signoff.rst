Sign-off of the new number format
=================================

The RTL of commit 00c9ced holds U in Q1.23 and Q and V in Q2.14, loads
B = 31/32 A + 2^-7 I, and forms the Q-pass factor g (runs/number_format.rst).
The layout that ``make`` builds from it in the frozen outline, through the
scripted ECO stage (``FLOW_FINAL = eco``), passed the whole sign-off run
``signoff run signoff/evd.toml -j 6 --record``: 28 checks passed, and
frozen, antenna, rebuilt, levels, faults and record were not applicable.
The run took 33 minutes, beside other work on the machine. Its last lines:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1125 s
   PASS  power        4 of 4 items passed, 1276 s
   PASS  ir           2 of 2 items passed, 1487 s
   PASS  rtl          7 of 7 items passed, 1617 s
   PASS  mutants      2 of 2 items passed, 1704 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS evd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The flow's own extraction read +7.8 ps of setup slack after routing, and
the ECO stage found nothing to repair beyond 11 nets. The sign-off run's
extraction reads +12.8 ps. ``doc/stage_slack.rst`` gives the worst slack of
each pipeline stage from this run: the internal cell's second multiply-add
(+12.8 ps) and the boundary cell's stage 2 (+19.3 ps) are the tightest.

Before and after
----------------

The earlier figures are from the run of the layout of commit 1b97a03 (RTL
47ef4f1, runs/final_signoff.rst). Power and the macro paths rest on the
SRAMs' typical-only views and are estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - RTL 47ef4f1
     - RTL 00c9ced
   * - setup slack, func, SS (ps)
     - +6.6
     - +12.8
   * - hold slack, func, FF (ps)
     - +5.9
     - +6.7
   * - setup slack, shift, SS (ps)
     - +551
     - +592
   * - synthesized cells
     - 66,964
     - 81,189
   * - placed cells
     - 74,943
     - 97,225
   * - registers
     - 7,249
     - 9,148
   * - utilization at the floorplan, after routing
     - 52.0%, 58.8%
     - 61.1%, 72.6%
   * - static IR drop, worst rail
     - 2.77% (19.4 mV)
     - 2.84% (19.9 mV)
   * - power on the workload (macros)
     - 49.3 mW (20.2 mW)
     - 53.5 mW (20.2 mW)
   * - clock skew, insertion
     - 18.4 ps, 228 ps
     - 13.5 ps, 247 ps
   * - coverage, lines and branches
     - 99.5%, 98.7%
     - 99.0%, 97.9%
   * - mutants, all and control
     - 100%, 85%
     - 96.7%, 80%
   * - weak target, eigenvector at 16 and 32 iterations
     - 73.5, 40.8 degrees
     - 1.03, 1.30 degrees
   * - single targets, worst eigenvalue error and angle
     - 4.2e-4, 0.61 degrees
     - 1.07e-4, 0.37 degrees

One mutant of this run survived that the bench could have killed (bit 6 of
the reciprocal square root's shift), and a directed case with a small
first pivot, added after the run, kills it (``make mutants`` on commit
1b322a8 leaves only the four listed in tb/README.rst).

Not checked here: the frozen and rebuilt checks have nothing to compare
against, the kit has no antenna rules, and LVS was traced without an
ASAP7 deck.
