Power split of release 2.1
==========================

This file is generated from the per-instance power of release 2.1's sign-off run on commit 11423f7,
whose report gives ``power_mw`` 54.3 at the typical corner with the workload's activity. It was
written by the command below and should not be edited by hand.

.. code-block:: text

   python3 flow/power_split.py \
       --instances build/power21/power/instances.tsv \
       --report build/power21/report.json \
       --netlist build/eco/patch.v \
       --activity build/power21/activity.tcl \
       --config signoff/evd.toml \
       --release 2.1 \
       --commit 11423f7 \
       --out runs/power_split_2.1.rst

The classes are those of the sign-off, and each total below is held to the report within 0.05 mW. A
buffer, inverter or clock gate is counted as clock when its output is on a clock network traced from
``clk`` or ``ring_clk``. The spare clock gates have no output net, so they are combinational, as in
the sign-off. The macro class adds the fixed SRAM current of ``power.macro_mw`` in the configuration
(4 x 2 mW for ``fakeram_256x64`` and 3 x 1.2 mW for ``fakeregfile_64x64``, 11.60 mW in all) to the
8.56 mW from the macros' typical-only Liberty views, so the macro figures are estimates.

.. list-table:: Power by class (mW)
   :header-rows: 1

   * - class
     - this split
     - report
   * - macro
     - 20.16
     - 20.16
   * - clock
     - 5.61
     - 5.61
   * - sequential
     - 12.87
     - 12.87
   * - combinational
     - 15.68
     - 15.68
   * - total
     - 54.33
     - 54.33

By unit
-------

Registers, macros, clock gates and the few other cells with a hierarchical name belong to the unit
of their name. A generated gate belongs to the unit that owns more than half of the registers and
macro pins that its output reaches through combinational logic, and to ``shared`` when no unit does.
A gate that reaches none takes the unit of its drivers. A clock buffer belongs to the unit that owns
more than half of the registers and macros behind it, and to the root of its clock otherwise. The
macro column includes the fixed SRAM current. A blank cell holds no instance.

.. list-table:: Power by unit and class (mW)
   :header-rows: 1

   * - unit
     - macro
     - clock
     - sequential
     - combinational
     - total
   * - u_ibuf
     -
     -
     - 0.04
     - 0.00
     - 0.04
   * - u_ibuf SRAM banks
     - 4.34
     - 0.00
     -
     - 0.01
     - 4.35
   * - u_sched
     -
     - 0.07
     - 0.53
     - 0.19
     - 0.78
   * - u_array.u_bc1
     -
     - 0.24
     - 0.73
     - 1.30
     - 2.27
   * - u_array.u_bc2
     -
     - 0.28
     - 0.72
     - 1.31
     - 2.30
   * - u_array.u_bc3
     -
     - 0.22
     - 0.69
     - 1.11
     - 2.02
   * - u_array.u_bc4
     -
     - 0.23
     - 0.53
     - 0.81
     - 1.57
   * - u_array.u_ic12
     -
     - 0.15
     - 0.66
     - 1.40
     - 2.21
   * - u_array.u_ic13
     -
     - 0.19
     - 0.66
     - 1.15
     - 2.00
   * - u_array.u_ic14
     -
     - 0.14
     - 0.58
     - 1.12
     - 1.85
   * - u_array.u_ic23
     -
     - 0.16
     - 0.67
     - 1.23
     - 2.05
   * - u_array.u_ic24
     -
     - 0.16
     - 0.58
     - 1.14
     - 1.89
   * - u_array.u_ic34
     -
     - 0.20
     - 0.59
     - 1.69
     - 2.48
   * - u_array, own registers
     -
     -
     -
     -
     - 0.00
   * - u_rescale
     -
     - 2.18
     - 4.83
     - 2.76
     - 9.76
   * - u_rescale.u_rbuf
     - 2.64
     - 0.01
     -
     - 0.06
     - 2.71
   * - u_rescale.u_qbuf
     - 4.00
     - 0.03
     -
     - 0.02
     - 4.04
   * - u_rescale.u_vbuf
     - 4.86
     - 0.03
     -
     - 0.11
     - 5.00
   * - u_obuf
     -
     - 0.40
     - 0.81
     - 0.15
     - 1.35
   * - u_obuf SRAM banks
     - 4.33
     - 0.00
     -
     - 0.00
     - 4.33
   * - u_ring
     -
     - 0.08
     - 0.18
     - 0.00
     - 0.27
   * - resets and top level
     -
     -
     - 0.00
     - 0.00
     - 0.00
   * - shared
     -
     -
     -
     - 0.10
     - 0.10
   * - clock root clk
     -
     - 0.82
     -
     -
     - 0.82
   * - clock root ring_clk
     -
     -
     -
     -
     - 0.00
   * - spares
     -
     - 0.00
     - 0.08
     - 0.02
     - 0.10
   * - total
     - 20.16
     - 5.61
     - 12.87
     - 15.68
     - 54.33

Clock tree
----------

The root of each clock holds the buffers between its port and the clock gates or registers. Each
gated branch holds its gate and the buffers behind it. The pins are the clock pins of registers and
macros that the root or branch drives directly.

.. list-table:: Clock tree power by branch
   :header-rows: 1

   * - branch
     - cells
     - pins
     - mW
   * - root of ``clk``
     - 327
     - 7887
     - 5.408
   * - root of ``ring_clk``
     - 6
     - 113
     - 0.009
   * - ``u_array.u_bc1.g_group[0].u_state_gate.u_icg``
     - 5
     - 96
     - 0.007
   * - ``u_array.u_bc1.g_group[1].u_state_gate.u_icg``
     - 5
     - 96
     - 0.007
   * - ``u_array.u_bc2.g_group[0].u_state_gate.u_icg``
     - 5
     - 99
     - 0.007
   * - ``u_array.u_bc2.g_group[1].u_state_gate.u_icg``
     - 6
     - 100
     - 0.008
   * - ``u_array.u_bc3.g_group[0].u_state_gate.u_icg``
     - 5
     - 94
     - 0.007
   * - ``u_array.u_bc3.g_group[1].u_state_gate.u_icg``
     - 5
     - 95
     - 0.007
   * - ``u_array.u_bc4.g_group[0].u_state_gate.u_icg``
     - 5
     - 88
     - 0.007
   * - ``u_array.u_bc4.g_group[1].u_state_gate.u_icg``
     - 5
     - 88
     - 0.007
   * - ``u_array.u_ic12.g_group[0].u_state_gate.u_icg``
     - 4
     - 51
     - 0.005
   * - ``u_array.u_ic12.g_group[1].u_state_gate.u_icg``
     - 4
     - 51
     - 0.005
   * - ``u_array.u_ic13.g_group[0].u_state_gate.u_icg``
     - 4
     - 50
     - 0.004
   * - ``u_array.u_ic13.g_group[1].u_state_gate.u_icg``
     - 4
     - 50
     - 0.005
   * - ``u_array.u_ic14.g_group[0].u_state_gate.u_icg``
     - 4
     - 52
     - 0.005
   * - ``u_array.u_ic14.g_group[1].u_state_gate.u_icg``
     - 4
     - 52
     - 0.005
   * - ``u_array.u_ic23.g_group[0].u_state_gate.u_icg``
     - 3
     - 50
     - 0.003
   * - ``u_array.u_ic23.g_group[1].u_state_gate.u_icg``
     - 4
     - 51
     - 0.005
   * - ``u_array.u_ic24.g_group[0].u_state_gate.u_icg``
     - 4
     - 52
     - 0.005
   * - ``u_array.u_ic24.g_group[1].u_state_gate.u_icg``
     - 4
     - 52
     - 0.005
   * - ``u_array.u_ic34.g_group[0].u_state_gate.u_icg``
     - 4
     - 51
     - 0.005
   * - ``u_array.u_ic34.g_group[1].u_state_gate.u_icg``
     - 4
     - 51
     - 0.005
   * - ``u_ibuf.u_bank0.u_clock_gate.u_icg``
     - 2
     - 1
     - 0.001
   * - ``u_ibuf.u_bank1.u_clock_gate.u_icg``
     - 2
     - 1
     - 0.001
   * - ``u_obuf.u_bank0.u_clock_gate.u_icg``
     - 2
     - 1
     - 0.001
   * - ``u_obuf.u_bank1.u_clock_gate.u_icg``
     - 2
     - 1
     - 0.001
   * - ``u_rescale.u_qbuf.u_read_clock_gate.u_icg``
     - 2
     - 1
     - 0.021
   * - ``u_rescale.u_qbuf.u_write_clock_gate.u_icg``
     - 2
     - 1
     - 0.005
   * - ``u_rescale.u_rbuf.u_read_clock_gate.u_icg``
     - 2
     - 1
     - 0.009
   * - ``u_rescale.u_rbuf.u_write_clock_gate.u_icg``
     - 2
     - 1
     - 0.005
   * - ``u_rescale.u_vbuf.u_read_clock_gate.u_icg``
     - 2
     - 1
     - 0.017
   * - ``u_rescale.u_vbuf.u_write_clock_gate.u_icg``
     - 2
     - 1
     - 0.017
   * - total
     - 441
     - 9379
     - 5.607

Registers
---------

Registers with an enable on the free-running clock (``$_DFFE_`` and ``$_SDFFE_`` names) are counted
apart from plain ones (``$_DFF_`` and ``$_SDFF_``) and from those whose clock pin is behind a clock
gate. The spare flops have no enable and count as plain or gated. The toggle rate is the mean over
the enabled registers of their data output's toggles per ``clk`` cycle (1 ns). The power is that of
the registers alone.

.. list-table:: Registers by unit and kind
   :header-rows: 1

   * - unit
     - enabled
     - mW
     - toggles per cycle
     - plain
     - mW
     - gated
     - mW
   * - u_ibuf
     - 11
     - 0.01
     - 0.001
     - 24
     - 0.03
     - 0
     -
   * - u_sched
     - 100
     - 0.12
     - 0.001
     - 210
     - 0.41
     - 0
     -
   * - u_array.u_bc1
     - 416
     - 0.67
     - 0.075
     - 15
     - 0.03
     - 188
     - 0.02
   * - u_array.u_bc2
     - 416
     - 0.66
     - 0.069
     - 15
     - 0.03
     - 188
     - 0.02
   * - u_array.u_bc3
     - 416
     - 0.64
     - 0.053
     - 15
     - 0.03
     - 188
     - 0.02
   * - u_array.u_bc4
     - 305
     - 0.48
     - 0.049
     - 15
     - 0.03
     - 168
     - 0.02
   * - u_array.u_ic12
     - 213
     - 0.42
     - 0.129
     - 77
     - 0.23
     - 96
     - 0.01
   * - u_array.u_ic13
     - 213
     - 0.42
     - 0.127
     - 77
     - 0.23
     - 96
     - 0.01
   * - u_array.u_ic14
     - 181
     - 0.34
     - 0.136
     - 76
     - 0.23
     - 96
     - 0.01
   * - u_array.u_ic23
     - 213
     - 0.42
     - 0.125
     - 77
     - 0.23
     - 96
     - 0.01
   * - u_array.u_ic24
     - 181
     - 0.34
     - 0.141
     - 76
     - 0.23
     - 96
     - 0.01
   * - u_array.u_ic34
     - 181
     - 0.36
     - 0.139
     - 76
     - 0.22
     - 96
     - 0.01
   * - u_rescale
     - 1202
     - 1.37
     - 0.008
     - 2221
     - 3.45
     - 0
     -
   * - u_obuf
     - 590
     - 0.69
     - 0.001
     - 96
     - 0.12
     - 0
     -
   * - u_ring
     - 198
     - 0.15
     - 0.001
     - 27
     - 0.03
     - 0
     -
   * - resets and top level
     - 0
     -
     -
     - 4
     - 0.00
     - 0
     -
   * - spares
     - 0
     -
     -
     - 63
     - 0.07
     - 61
     - 0.01
   * - total
     - 4836
     - 7.10
     - 0.055
     - 3164
     - 5.61
     - 1369
     - 0.17
