Macro clock arrival
===================

The layout figures check on the final layout of commit 1b97a03 (``make
check-layout CHECK_DEF=build/flow/final.def``) reports a wide clock
insertion range and a large skew:

.. code-block:: text

   LAYOUT clk insertion delay 246.4 to 337.0 ps (slow corner)
   LAYOUT clk skew 121.4 ps for setup (slow corner), -69.4 ps for hold (fast corner)

The sign-off ``clocks`` check on the same layout gives 18.4 ps of skew
among the registers. The wide range raised the
question whether the macros' gated clock pins arrive late, and whether
that late clock is useful skew or a defect of the tree.

The sign-off run's own netlist and parasitics were timed again with ``make
macro-slack SIGNOFF_OUT=build/signoff-final``. The macro clock pins arrive
at the early end of the registers' spread, at most 9 ps ahead of the
median register:

.. code-block:: text

   registers 7141 clock late arrival min 238.1 median 245.4 max 258.3
   u_obuf.u_bank1.u_mem fakeram_256x64 clock clk 236.7/204.7 | setup_in 282.1 ce_in | ...
   u_rescale.u_qbuf.u_mem fakeregfile_64x64 clock wclk 241.3/207.0, rclk 245.1/210.2 | ... | setup_out 116.3 rdata_out[17] | ...

The check's figures estimate the wires from the placement and span every
clock pin, and its setup skew is that of the clock gating check at
``u_ibuf.u_bank0.u_clock_gate.u_icg/CLK``, whose clock pin sits one level
above the macro it gates. Neither describes the arrival at the macros.

Every path into or out of a macro has at least 116 ps of setup slack at
SS and 17 ps of hold slack at FF (the table in the specification, section
Macro clocks), so no skew at the macros would help. The clock tree script
was left as it is, and the clock tree and routing stages were not run
again.

.. list-table::
   :header-rows: 1

   * - clock pins at SS, late arrival with the 5% derate (ps)
     - earliest
     - median
     - latest
   * - 7,141 registers on ``clk``
     - 238.1
     - 245.4
     - 258.3
   * - 10 macro clock pins
     - 236.7
     - 242.6
     - 245.5

The macro figures rest on typical-only timing views and are estimates.
