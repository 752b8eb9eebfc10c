Integration notes
=================

The engine is delivered as one hard block, ``evd``, with its GDS, LEF,
Liberty for each corner, the scan netlist, SPEF and SDC. This page lists
what you need to place it in the SoC and to time and test it there. The
behaviour at the ports is in the interface description.

Placement and pins
------------------

The block is a rectangle, 1.6 times as tall as it is wide. Both streams
leave on the west edge, in the stream switch's port order from north to
south: ``in_valid``, ``in_ready``, ``in_last``, ``in_data[63]`` to
``in_data[0]``, then ``out_valid``, ``out_ready``, ``out_last``,
``out_data[63]`` to ``out_data[0]``. The stream switch abuts the west edge.
West pins are on M4 or M6. The ring, both clocks, both resets and the
scan ports are on the south edge, on M5 or M7.

The block routes signals on M1 to M7. M8 and M9 carry its supply mesh, and
the M9 straps are its supply pins (``VDD`` and ``VSS``), which the SoC's
grid must strap over from the top. Keep SoC signal routing off M8 and M9
over the block.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - functional mode
     - scan shift
     - note
   * - ``clk``
     - 1.0 GHz
     - 100 MHz
     - core, streams
   * - ``ring_clk``
     - 100 MHz
     - 100 MHz
     - ring node, asynchronous to ``clk``

``rst_n`` and ``ring_rst_n`` are active low and may be asserted and
released at any time. Each is synchronized inside the block for assertion
and release, so they need no timing relation to their clocks beyond the
port budget. A reset of one domain alone leaves the other running.

Timing budgets
--------------

Port delays count from the mean clock arrival at the block's registers.

.. list-table::
   :header-rows: 1

   * - ports
     - mode
     - input delay
     - output delay
   * - ``in_*``, ``out_*``
     - func
     - 0 to 380 ps
     - 0 to 380 ps
   * - ``ring_in_*``, ``ring_out_*``
     - func
     - 0 to 4.5 ns
     - 0 to 4.5 ns
   * - every port
     - shift
     - 0 to 4.5 ns
     - 0 to 4.5 ns

The stream ports are timed with a 3 fF load and the others with a
``BUFx4_ASAP7_75t_R`` driver and a 10 fF load. Setup uncertainty is 30 ps
and hold uncertainty 8 ps, with 5% on-chip variation at the slow
(SS, 0.63 V, 100 C) and fast corners.

Test
----

Scan has 16 chains on ``clk`` (``scan_in[15:0]`` to ``scan_out[15:0]``)
and one on ``ring_clk`` (``scan_in[16]`` to ``scan_out[16]``), each under
1,000 flip-flops. Hold ``scan_en`` and ``test_mode`` high in shift and low
in functional mode. ``test_mode`` bypasses both reset synchronizers, so
the resets act at the next clock edge. The chains use ASAP7 scan
flip-flops with an inverting output, so a chain inverts the data once for
each flip-flop; the chain report gives the count.

Power
-----

The static drop limit of the block is 3% of the supply on each rail. The
SoC's own grid drop adds to it, so budget the two together. The SRAM
macros are counted at 2.0 mW for each ``fakeram_256x64`` and 1.2 mW for
each ``fakeregfile_64x64`` on top of their Liberty power; their figures
rest on typical-only models and are estimates.
