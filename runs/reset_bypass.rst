Reset bypass on the core clock
==============================

The first placement of the full design (commit 87b52fe) missed setup by
66.9 ps after detailed placement and repair (``make detail``), and the
first routed layout by about 210 ps (``signoff --only slack`` on the
routed DEF). Most failing paths began at the ``rst_n`` port and ended at
about 650 flip-flops of the output unit and at ``in_ready`` and
``out_valid``.

Cause. The reset synchronizer selects the raw reset in test mode and the
synchronized one otherwise. Synthesis mapped that select to an AO222 with
the redundant third term ``rst_n & synchronized_n``. Case analysis with
``test_mode`` at 0 cuts the first term but not the third, so the port's
380 ps budget timed into the whole reset tree at 1.0 GHz.

Fix. The bypass is now an inverter and an AO22 from the kit, instantiated
in ``evd_reset_sync`` (commit 47ef4f1). With ``test_mode`` at 0 the AO22's
``rst_n`` arc is cut, and only the synchronizer's first stage sees the
port.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
   * - detailed placement
     - 87b52fe
     - -66.9
     - -24,822
     - +11.5
   * - detailed placement
     - 47ef4f1
     - +16.6
     - 0
     - +11.7

The same runs showed the register files' clock gates with an open test
enable and a core reset level driving the ring node's synchronizer
straight from the reset tree. Both were mended in the RTL (commit
b6d2857).
