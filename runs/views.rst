Hand-off views
==============

``make views -j3`` wrote the hand-off folder ``build/flow/handoff/`` in
52 s from the final layout in ``build/flow``, whose flow timing reads
+0.7 ps of setup slack at SS and +6.1 ps of hold slack at FF. ``make
views-readback`` then read every view back with OpenROAD, OpenSTA and
KLayout in about three minutes, and ``make views-sdc-bad`` and ``make
views-readback-bad`` showed each check failing on a bad input.

Cause and fix
-------------

The earlier ``make views`` wrote functional timing models at SS and FF
only, and its SDC was the finish stage's own ``write_sdc`` output. That
SDC counted every port delay from the clock pin of an internal register
and named the SS library in its driving cells, so it reads only on the
block's netlist at SS. On a wrapper of the abstract it stopped at the
first port delay:

.. code-block:: text

   [WARNING STA-0363] pin 'u_ring.drop_count_q[0]$_SDFFE_PP0P_/CLK' not found.
   [ERROR STA-0130] pin  not found.

Each mode and corner now gets a timing model and an SDC of its own, each
written in a session that loads only that corner. The SDC's reference
pins are resolved to numbers at that corner, the driving cells name no
library, and ``current_design`` is left out. Each written SDC is timed
again on the routed netlist against the project's constraints:

.. code-block:: text

   FLOW build/flow/handoff/evd_func_ss.sdc gives the timing of constraints/evd_func.sdc at SS in 215 figures
   FLOW evd_func_ss: an output port reads at most 35.2 ps worse, within the reference spread of 35.6 ps

Input ports and the worst and total slacks match to 0.01 ps. Output ports
read up to 35.2 ps worse at SS, 26.4 at TT and 15.8 at FF, because a
number cannot carry the credit for the clock path that the launching
register shares with the reference register.

.. list-table::
   :header-rows: 1

   * - view
     - before
     - after
   * - timing models
     - func at SS and FF
     - func and shift at SS, TT and FF
   * - SDC
     - one, with internal reference pins and the SS library
     - one for each mode and corner, plain, checked against the project's
   * - scan chains
     - the stitch stage's report
     - a table traced in the delivered netlist
   * - SPEF
     - SS and FF
     - SS, TT and FF (one extraction)
   * - manifest and checksums
     - none
     - ``MANIFEST.rst``

Read-back
---------

The LEF and each timing model were linked in a wrapper netlist that ties
every block port to a top port, and timed there with the plain SDC of
the same mode and corner. Every port's slack agrees within 1 ps with the
block's own, timed on its netlist and parasitics with the same SDC:

.. list-table::
   :header-rows: 1

   * - view
     - worst setup (ps)
     - worst hold (ps)
     - setup, model against block (ps)
     - hold, model against block (ps)
   * - func SS
     - 93.3
     - 34.2
     - -0.8 to +0.3
     - -0.4 to +0.7
   * - func TT
     - 236.9
     - 16.0
     - -0.7 to +0.2
     - -0.4 to +0.6
   * - func FF
     - 319.4
     - 8.0
     - -0.5 to +0.2
     - -0.2 to +0.4
   * - shift SS
     - 513.9
     - 34.2
     - -0.8 to +0.3
     - -0.4 to +0.7
   * - shift TT
     - 650.1
     - 16.0
     - -0.7 to +0.2
     - -0.4 to +0.6
   * - shift FF
     - 724.1
     - 8.0
     - -0.5 to +0.2
     - -0.2 to +0.4

The FF model agrees with the block at FF, so it carries no slow delays.
The worst slacks here are at the ports only, since a model hides the
block's internal paths. Each SDC gave four warnings, all on the derates of
the SRAM macros, whose libraries a wrapper does not load.

The routed netlist, its SPEF and the plain SDC read in OpenSTA without a
message, and they time as in the layout tool, but for the hold slack of
one ring output:

.. code-block:: text

   READBACK func_ss netlist: worst setup slack 1.2 ps, 0.7 ps in the layout tool
   READBACK func_ss netlist: worst hold slack 23.0 ps, 23.0 ps in the layout tool
   READBACK func_ss netlist: 412 port slacks compared, largest difference +14.9 ps (ring_out_data[8] hold)
   READBACK func_ff netlist: worst hold slack 6.0 ps, 6.1 ps in the layout tool
   READBACK func_ff netlist: 412 port slacks compared, largest difference +5.4 ps (ring_out_data[8] hold)

The difference lies in one AO32 arc ahead of ``ring_out_data[8]``
(41.4 ps in OpenSTA, 26.7 ps in the layout tool at SS), where the two
timers take different conditional arcs. OpenSTA reads more slack there,
171 ps against the layout tool's 156 ps.

The GDS matched the LEF, and the chain table matched the Verilog netlist,
traced with buffers and inverters taken from the kit's Liberty:

.. code-block:: text

   READBACK GDS cells without shapes: fakeram_256x64, fakeregfile_64x64
   READBACK GDS outline 125.982 x 198.990 um, shapes within 125.982 x 198.990 um
   READBACK GDS 76 signal pins on the south edge on M5
   READBACK GDS 16 signal pins on the west edge on M4
   READBACK GDS 118 signal pins on the west edge on M6
   READBACK GDS matches the abstract: 212 pins, every shape and label in place
   READBACK scan: 17 chains and 7252 flops of the table traced in the netlist, order and polarity alike

Bad inputs
----------

.. code-block:: text

   FLOW evd_func_ss: port in_valid gives INF 73.804749 against 174.403625 73.804749 from the project's constraints
   READBACK FAIL pin in_data[0]: no M6 pin shape at (0.0, 100.464, 0.3, 100.488)
   READBACK FAIL scan: chain 5 position 200: u_array.u_bc1.u_old_q[8]$_DFFE_PP_ in the netlist, u_array.u_bc1.u_old_q[9]$_DFFE_PP_ in the table
   READBACK FAIL func_ss: the model reads 270.9 ps more setup slack at in_ready than the block
   READBACK FAIL func_ss netlist: the timers differ by -54.6 ps in the worst min slack

The first run of the wrapper read-back passed an SDC that still named
the block as its design, because its message check matched only one
spelling of a warning. The check now matches every spelling, and the SDC
no longer names the design (commit 3456add).

Not read back
-------------

``evd_pg.v`` was written but read by no other tool, and LVS against it
was not run. The GDS was compared with the LEF only, not run through DRC
or LVS here. The shift mode was timed in the wrapper only, not on the
netlist. No flat timing with a top-level clock tree was run.

On the layout of the new number format
--------------------------------------

``make views`` and ``make views-readback`` ran again on the layout that
make builds from the RTL of commit 00c9ced, through the ECO stage, whose
sign-off run passed (runs/closure_signoff.rst). The read-back passed:

.. code-block:: text

   READBACK func_ss netlist: worst setup slack 8.0 ps, 7.8 ps in the layout tool
   READBACK func_ff netlist: worst hold slack 5.6 ps, 5.6 ps in the layout tool
   READBACK func_ss netlist: 412 port slacks compared, largest difference +16.2 ps (ring_out_data[8] hold)
   READBACK PASS: the GDS matches the abstract, the chain table the netlist, and every view reads and times

The chain table now traces 17 chains and 9,174 flip-flops. The views carry
the flow's own extraction, so their slacks are a few picoseconds below the
sign-off run's (+12.8 ps of setup at SS).
