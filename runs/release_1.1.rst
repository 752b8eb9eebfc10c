Release 1.1
===========

Release 1.1 is commit abfc044. A clean clone of it ran ``make signoff``
(``FLOW_THREADS=8``) from an empty build folder: release 1.0's layout from
the tree's own sources through its scripted ECO stage, the patched copy of
the sources and their synthesis, the netlist patch, the layout patch on the
routed release 1.0 database, the GDS and the picture, the whole sign-off
run, the stage and clock tree tables from that run, the hand-off views with
their read-back, and the project's own checks and equivalence chain. The
make ended with exit code 0 after 45 minutes (01:20 to 02:05). Its last
lines:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 247 s
   PASS  mutants      2 of 2 items passed, 1556 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS evd: 30 passed; not applicable: antenna, rebuilt, levels, faults
   FLOW wrote build/eco/stage_slack.rst with 43 stages
   CLOCK TABLE wrote doc/clock_tree.rst with 12 rows
   MANIFEST wrote build/eco/handoff/MANIFEST.rst, 21 files
   READBACK PASS: the GDS matches the abstract, the chain table the netlist, and every view reads and times
   SCAN PASS 17 chains
   RESET PASS 2999 cycles after release with every control output known
   LAYOUT PASS
   EQCHECK build/eco/synthesis/evd.v: equivalent
   EQCHECK build/eco/eco_synthesis.v: equivalent
   EQCHECK build/eco/copies/single.v: equivalent

The release 1.0 database came out as before: its ECO stage read +7.8 ps
of setup and +5.6 ps of hold slack, as in runs/release_1.0.rst. The
patched layout's DEF is byte for byte that of the recorded run
(``runs/signoff.csv``, runs/eco_saturation.rst), and its GDS differs from
that run's only in the date fields of the library and cell headers. The
``record`` check found all 16 recorded figures equal, and the stage table
and the clock tree table that the run regenerated equal the committed
doc/stage_slack.rst and doc/clock_tree.rst byte for byte. The sign-off run
names the start layout of ``frozen`` by its hash, 932411aa580b, the same
as the release 1.0 database of the recorded run.

Slack before and after
----------------------

Release 1.0's figures are those of ``signoff run --only slack,clocks`` with
release 1.0's configuration (commit 0f993d7) on the start database that
this tree rebuilds; release 1.1's are those of the release run.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup, 1.0 (ps)
     - setup, 1.1 (ps)
     - hold, 1.0 (ps)
     - hold, 1.1 (ps)
   * - func, SS
     - +12.8
     - +12.7
     - +23.4
     - +21.6
   * - func, TT
     - +233.3
     - +233.7
     - +12.7
     - +12.0
   * - func, FF
     - +321.4
     - +321.3
     - +6.7
     - +6.7
   * - shift, SS
     - +592.2
     - +584.2
     - +23.4
     - +21.6
   * - shift, TT
     - +707.9
     - +701.4
     - +12.7
     - +12.0
   * - shift, FF
     - +770.1
     - +765.0
     - +6.7
     - +6.7

No setup or hold repair ran. The ECO's hold buffers are the 160 on its new
scan links (runs/eco_saturation.rst).

Release 1.0 and release 1.1
---------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - cells added, removed, resized, moved (``frozen``)
     - -
     - 1,249, 21, 0, 0
   * - nets rerouted (``frozen``)
     - -
     - 2,181
   * - placed cells
     - 97,225
     - 98,453
   * - cell area
     - 13,598 um2
     - 13,719 um2
   * - synthesized cells (sign-off netlist)
     - 81,189
     - 82,240
   * - static IR drop, worst rail
     - 2.84% (19.9 mV)
     - 2.84% (19.9 mV)
   * - power on the workload (macros, estimate)
     - 53.5 mW (20.2 mW)
     - 54.0 mW (20.2 mW)
   * - clock skew (``clocks``)
     - 13.5 ps
     - 19.5 ps
   * - scan chains on ``clk``
     - 566 to 567 flops
     - 571 or 572 flops
   * - mutants, all and control (design's bench)
     - 100%, 80%
     - 100%, 80%
   * - coverage, lines and branches
     - 99.0%, 97.9%
     - 98.9%, 97.9%

Not part of this run
--------------------

LVS with an ASAP7 deck (none exists; the sign-off command traced the
metal), metal fill, the SRAMs' layout, and top-level timing with the
integrator's clock tree. DRC beyond the sign-off run's own sample of 52
windows ran separately (runs/drc_coverage.rst). The RTL of the patch
reads ``down_data`` in ``evd_internal_cell.sv`` ahead of its declaration,
which the synthesis tool reports as a warning (SV-003) and every tool
accepts; moving the declaration is left to the next change of the RTL.
