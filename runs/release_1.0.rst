Release 1.0
===========

Release 1.0 is commit 0f993d7. A clean clone of it ran ``make signoff``
(``FLOW_THREADS=8``) from an empty build folder: synthesis, the layout
through the scripted ECO stage, the GDS and the picture, the whole sign-off
run, the stage table from that run, the hand-off views, and the project's
own checks and equivalence chain. The make ended with exit code 0 after 42
minutes (17:47 to 18:29, the sign-off run 28 minutes of it). Its last
lines:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1683 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS evd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   FLOW wrote build/flow/stage_slack.rst with 41 stages
   MANIFEST wrote build/flow/handoff/MANIFEST.rst, 21 files
   SCAN PASS 17 chains
   RESET PASS 2999 cycles after release with every control output known
   LAYOUT PASS
   EQCHECK build/flow/place.v: equivalent
   SEC PASS build/flow/stitch.v is equivalent to build/flow/place.v (84 s)
   EQCHECK build/flow/eco.v: equivalent

The flow rebuilt the same layout as the run of runs/closure_signoff.rst:
the ECO stage read +7.8 ps of setup and +5.6 ps of hold slack both times,
the ``record`` check found all 16 recorded figures equal to those of
``runs/signoff.csv``, and the stage table that the run regenerated is the
committed doc/stage_slack.rst byte for byte.

.. list-table::
   :header-rows: 1

   * - figure
     - RTL 47ef4f1, layout 1b97a03
     - release 1.0
   * - setup slack, func, SS (ps)
     - +6.6
     - +12.8
   * - hold slack, func, FF (ps)
     - +5.9
     - +6.7
   * - setup slack, shift, SS (ps)
     - +551
     - +592
   * - placed cells
     - 74,943
     - 97,225
   * - static IR drop, worst rail
     - 2.77%
     - 2.84%
   * - power on the workload (macros, estimate)
     - 49.3 mW (20.2 mW)
     - 53.5 mW (20.2 mW)
   * - mutants, all and control
     - 100%, 85%
     - 100%, 80%
   * - weak target at 16 iterations
     - 73.5 degrees
     - 1.03 degrees

Not part of this run: LVS with an ASAP7 deck (none exists; the sign-off
command traced the metal), metal fill, the SRAMs' layout, and top-level
timing with the integrator's clock tree.
