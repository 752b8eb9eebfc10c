Power split of release 3.1
==========================

This file is generated from the per-instance power of release 3.1's sign-off run on commit 799ec24,
whose report gives ``power_mw`` 48.5 at the typical corner with the workload's activity. It was
written by the command below and should not be edited by hand.

.. code-block:: text

   python3 flow/power_split.py \
       --instances build/signoff/evd/power/instances.tsv \
       --report build/signoff/evd/report.json \
       --netlist build/flow/eco.v \
       --activity build/signoff/evd/activity/activity.tcl \
       --config signoff/evd.toml \
       --release 3.1 \
       --commit 799ec24 \
       --out runs/power_split_3.1.rst

The classes are those of the sign-off, and each total below is held to the report within 0.05 mW. A
buffer, inverter or clock gate is counted as clock when its output is on a clock network traced from
``clk`` or ``ring_clk``. The spare clock gates have no output net, so they are combinational, as in
the sign-off. The macro class adds the fixed SRAM current of ``power.macro_mw`` in the configuration
(4 x 2 mW for ``fakeram_256x64`` and 3 x 1.2 mW for ``fakeregfile_64x64``, 11.60 mW in all) to the
8.69 mW from the macros' typical-only Liberty views, so the macro figures are estimates.

.. list-table:: Power by class (mW)
   :header-rows: 1

   * - class
     - this split
     - report
   * - macro
     - 20.29
     - 20.29
   * - clock
     - 4.29
     - 4.29
   * - sequential
     - 9.67
     - 9.67
   * - combinational
     - 14.23
     - 14.23
   * - total
     - 48.47
     - 48.47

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
     - 0.11
     - 0.06
     - 0.00
     - 0.18
   * - u_ibuf SRAM banks
     - 4.34
     - 0.00
     -
     - 0.01
     - 4.35
   * - u_sched
     -
     - 0.10
     - 0.64
     - 0.20
     - 0.95
   * - u_array.u_bc1
     -
     - 0.29
     - 0.73
     - 1.27
     - 2.29
   * - u_array.u_bc2
     -
     - 0.30
     - 0.74
     - 1.35
     - 2.39
   * - u_array.u_bc3
     -
     - 0.31
     - 0.73
     - 1.14
     - 2.17
   * - u_array.u_bc4
     -
     - 0.26
     - 0.53
     - 0.76
     - 1.55
   * - u_array.u_ic12
     -
     - 0.17
     - 0.68
     - 1.29
     - 2.14
   * - u_array.u_ic13
     -
     - 0.16
     - 0.66
     - 1.07
     - 1.89
   * - u_array.u_ic14
     -
     - 0.15
     - 0.60
     - 1.39
     - 2.14
   * - u_array.u_ic23
     -
     - 0.17
     - 0.68
     - 1.12
     - 1.97
   * - u_array.u_ic24
     -
     - 0.20
     - 0.61
     - 1.11
     - 1.92
   * - u_array.u_ic34
     -
     - 0.16
     - 0.60
     - 1.49
     - 2.25
   * - u_array, own registers
     -
     -
     -
     -
     - 0.00
   * - u_rescale
     -
     - 0.94
     - 2.06
     - 1.68
     - 4.68
   * - u_rescale.u_rbuf
     - 2.67
     - 0.01
     -
     - 0.03
     - 2.71
   * - u_rescale.u_qbuf
     - 4.06
     - 0.02
     -
     - 0.02
     - 4.10
   * - u_rescale.u_vbuf
     - 4.89
     - 0.02
     -
     - 0.11
     - 5.02
   * - u_obuf
     -
     - 0.02
     - 0.08
     - 0.01
     - 0.12
   * - u_obuf SRAM banks
     - 4.33
     - 0.00
     -
     - 0.00
     - 4.33
   * - u_ring
     -
     - 0.09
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
     - 0.14
     - 0.14
   * - clock root clk
     -
     - 0.80
     -
     -
     - 0.80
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
     - 0.11
   * - total
     - 20.29
     - 4.29
     - 9.67
     - 14.23
     - 48.47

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
     - 226
     - 4626
     - 3.712
   * - root of ``ring_clk``
     - 6
     - 117
     - 0.009
   * - ``u_array.u_bc1.g_group[0].u_state_gate.u_icg``
     - 5
     - 97
     - 0.007
   * - ``u_array.u_bc1.g_group[1].u_state_gate.u_icg``
     - 5
     - 95
     - 0.007
   * - ``u_array.u_bc2.g_group[0].u_state_gate.u_icg``
     - 5
     - 97
     - 0.007
   * - ``u_array.u_bc2.g_group[1].u_state_gate.u_icg``
     - 5
     - 97
     - 0.007
   * - ``u_array.u_bc3.g_group[0].u_state_gate.u_icg``
     - 7
     - 99
     - 0.009
   * - ``u_array.u_bc3.g_group[1].u_state_gate.u_icg``
     - 6
     - 101
     - 0.008
   * - ``u_array.u_bc4.g_group[0].u_state_gate.u_icg``
     - 5
     - 86
     - 0.007
   * - ``u_array.u_bc4.g_group[1].u_state_gate.u_icg``
     - 5
     - 85
     - 0.007
   * - ``u_array.u_ic12.g_group[0].u_state_gate.u_icg``
     - 4
     - 52
     - 0.005
   * - ``u_array.u_ic12.g_group[1].u_state_gate.u_icg``
     - 4
     - 51
     - 0.005
   * - ``u_array.u_ic13.g_group[0].u_state_gate.u_icg``
     - 4
     - 49
     - 0.004
   * - ``u_array.u_ic13.g_group[1].u_state_gate.u_icg``
     - 4
     - 49
     - 0.004
   * - ``u_array.u_ic14.g_group[0].u_state_gate.u_icg``
     - 4
     - 53
     - 0.005
   * - ``u_array.u_ic14.g_group[1].u_state_gate.u_icg``
     - 4
     - 52
     - 0.005
   * - ``u_array.u_ic23.g_group[0].u_state_gate.u_icg``
     - 4
     - 49
     - 0.004
   * - ``u_array.u_ic23.g_group[1].u_state_gate.u_icg``
     - 3
     - 50
     - 0.003
   * - ``u_array.u_ic24.g_group[0].u_state_gate.u_icg``
     - 4
     - 53
     - 0.005
   * - ``u_array.u_ic24.g_group[1].u_state_gate.u_icg``
     - 4
     - 52
     - 0.005
   * - ``u_array.u_ic34.g_group[0].u_state_gate.u_icg``
     - 3
     - 50
     - 0.003
   * - ``u_array.u_ic34.g_group[1].u_state_gate.u_icg``
     - 4
     - 51
     - 0.005
   * - ``u_ibuf.g_frame[0].u_gate.u_icg``
     - 5
     - 64
     - 0.001
   * - ``u_ibuf.g_frame[1].u_gate.u_icg``
     - 4
     - 64
     - 0.001
   * - ``u_ibuf.g_frame[2].u_gate.u_icg``
     - 4
     - 64
     - 0.001
   * - ``u_ibuf.g_head[0].u_bank0_gate.u_icg``
     - 5
     - 64
     - 0.001
   * - ``u_ibuf.g_head[0].u_bank1_gate.u_icg``
     - 4
     - 64
     - 0.001
   * - ``u_ibuf.g_head[1].u_bank0_gate.u_icg``
     - 5
     - 64
     - 0.001
   * - ``u_ibuf.g_head[1].u_bank1_gate.u_icg``
     - 4
     - 64
     - 0.001
   * - ``u_ibuf.g_head[2].u_bank0_gate.u_icg``
     - 4
     - 64
     - 0.001
   * - ``u_ibuf.g_head[2].u_bank1_gate.u_icg``
     - 4
     - 64
     - 0.001
   * - ``u_ibuf.g_head[3].u_bank0_gate.u_icg``
     - 5
     - 64
     - 0.001
   * - ``u_ibuf.g_head[3].u_bank1_gate.u_icg``
     - 4
     - 64
     - 0.001
   * - ``u_ibuf.u_bank0.u_clock_gate.u_icg``
     - 2
     - 1
     - 0.001
   * - ``u_ibuf.u_bank1.u_clock_gate.u_icg``
     - 1
     - 1
     - 0.001
   * - ``u_obuf.u_bank0.u_clock_gate.u_icg``
     - 1
     - 1
     - 0.001
   * - ``u_obuf.u_bank1.u_clock_gate.u_icg``
     - 1
     - 1
     - 0.001
   * - ``u_obuf.u_complete_gate.u_icg``
     - 4
     - 64
     - 0.001
   * - ``u_obuf.u_eigen_gate.u_icg``
     - 3
     - 48
     - 0.001
   * - ``u_obuf.u_queue_gate.u_icg``
     - 9
     - 195
     - 0.003
   * - ``u_obuf.u_rows_gate.u_icg``
     - 11
     - 256
     - 0.003
   * - ``u_obuf.u_write_data_gate.u_icg``
     - 4
     - 64
     - 0.001
   * - ``u_rescale.gen_column[0].u_column.gen_stage[0].u_stage_gate.u_icg``
     - 4
     - 45
     - 0.008
   * - ``u_rescale.gen_column[0].u_column.gen_stage[1].u_stage_gate.u_icg``
     - 3
     - 46
     - 0.005
   * - ``u_rescale.gen_column[0].u_column.gen_stage[2].u_stage_gate.u_icg``
     - 3
     - 36
     - 0.005
   * - ``u_rescale.gen_column[0].u_column.gen_stage[3].u_stage_gate.u_icg``
     - 1
     - 17
     - 0.002
   * - ``u_rescale.gen_column[1].u_column.gen_stage[0].u_stage_gate.u_icg``
     - 3
     - 45
     - 0.007
   * - ``u_rescale.gen_column[1].u_column.gen_stage[1].u_stage_gate.u_icg``
     - 3
     - 46
     - 0.006
   * - ``u_rescale.gen_column[1].u_column.gen_stage[2].u_stage_gate.u_icg``
     - 3
     - 36
     - 0.005
   * - ``u_rescale.gen_column[1].u_column.gen_stage[3].u_stage_gate.u_icg``
     - 1
     - 17
     - 0.002
   * - ``u_rescale.gen_column[2].u_column.gen_stage[0].u_stage_gate.u_icg``
     - 3
     - 45
     - 0.005
   * - ``u_rescale.gen_column[2].u_column.gen_stage[1].u_stage_gate.u_icg``
     - 3
     - 46
     - 0.005
   * - ``u_rescale.gen_column[2].u_column.gen_stage[2].u_stage_gate.u_icg``
     - 3
     - 36
     - 0.005
   * - ``u_rescale.gen_column[2].u_column.gen_stage[3].u_stage_gate.u_icg``
     - 1
     - 17
     - 0.003
   * - ``u_rescale.gen_column[3].u_column.gen_stage[0].u_stage_gate.u_icg``
     - 3
     - 45
     - 0.005
   * - ``u_rescale.gen_column[3].u_column.gen_stage[1].u_stage_gate.u_icg``
     - 3
     - 46
     - 0.005
   * - ``u_rescale.gen_column[3].u_column.gen_stage[2].u_stage_gate.u_icg``
     - 3
     - 36
     - 0.005
   * - ``u_rescale.gen_column[3].u_column.gen_stage[3].u_stage_gate.u_icg``
     - 1
     - 17
     - 0.002
   * - ``u_rescale.gen_g_stage[1].u_stage_gate.u_icg``
     - 5
     - 85
     - 0.011
   * - ``u_rescale.gen_g_stage[2].u_stage_gate.u_icg``
     - 4
     - 54
     - 0.008
   * - ``u_rescale.gen_g_stage[3].u_stage_gate.u_icg``
     - 1
     - 26
     - 0.003
   * - ``u_rescale.gen_g_stage[4].u_stage_gate.u_icg``
     - 3
     - 39
     - 0.005
   * - ``u_rescale.u_factor_gate.u_icg``
     - 16
     - 320
     - 0.036
   * - ``u_rescale.u_fin_gate.u_icg``
     - 4
     - 74
     - 0.002
   * - ``u_rescale.u_g_shift_gate.u_icg``
     - 7
     - 84
     - 0.035
   * - ``u_rescale.u_held_gate.u_icg``
     - 3
     - 40
     - 0.002
   * - ``u_rescale.u_q_factor_gate.u_icg``
     - 17
     - 384
     - 0.041
   * - ``u_rescale.u_q_gate.u_icg``
     - 21
     - 454
     - 0.085
   * - ``u_rescale.u_qbuf.u_read_clock_gate.u_icg``
     - 1
     - 1
     - 0.014
   * - ``u_rescale.u_qbuf.u_write_clock_gate.u_icg``
     - 1
     - 1
     - 0.004
   * - ``u_rescale.u_rbuf.u_read_clock_gate.u_icg``
     - 1
     - 1
     - 0.007
   * - ``u_rescale.u_rbuf.u_write_clock_gate.u_icg``
     - 1
     - 1
     - 0.004
   * - ``u_rescale.u_rsqrt.gen_stage[0].u_stage_gate.u_icg``
     - 1
     - 24
     - 0.003
   * - ``u_rescale.u_rsqrt.gen_stage[1].u_stage_gate.u_icg``
     - 1
     - 28
     - 0.003
   * - ``u_rescale.u_rsqrt.gen_stage[2].u_stage_gate.u_icg``
     - 3
     - 43
     - 0.006
   * - ``u_rescale.u_rsqrt.gen_stage[3].u_stage_gate.u_icg``
     - 4
     - 73
     - 0.009
   * - ``u_rescale.u_rsqrt.gen_stage[4].u_stage_gate.u_icg``
     - 4
     - 59
     - 0.008
   * - ``u_rescale.u_rsqrt.gen_stage[5].u_stage_gate.u_icg``
     - 4
     - 73
     - 0.009
   * - ``u_rescale.u_rsqrt.gen_stage[6].u_stage_gate.u_icg``
     - 4
     - 60
     - 0.009
   * - ``u_rescale.u_rsqrt.gen_stage[7].u_stage_gate.u_icg``
     - 4
     - 60
     - 0.008
   * - ``u_rescale.u_rsqrt.gen_stage[8].u_stage_gate.u_icg``
     - 3
     - 43
     - 0.005
   * - ``u_rescale.u_rsqrt.u_target_gate.u_icg``
     - 3
     - 36
     - 0.013
   * - ``u_rescale.u_square_gate.u_icg``
     - 4
     - 55
     - 0.008
   * - ``u_rescale.u_vbuf.u_read_clock_gate.u_icg``
     - 1
     - 1
     - 0.012
   * - ``u_rescale.u_vbuf.u_write_clock_gate.u_icg``
     - 1
     - 1
     - 0.012
   * - total
     - 568
     - 10142
     - 4.292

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
     - 14
     - 0.02
     - 0.002
     - 37
     - 0.04
     - 704
     - 0.00
   * - u_sched
     - 104
     - 0.12
     - 0.001
     - 227
     - 0.52
     - 0
     -
   * - u_array.u_bc1
     - 416
     - 0.68
     - 0.074
     - 15
     - 0.03
     - 188
     - 0.02
   * - u_array.u_bc2
     - 416
     - 0.69
     - 0.068
     - 15
     - 0.03
     - 188
     - 0.02
   * - u_array.u_bc3
     - 416
     - 0.67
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
     - 0.43
     - 0.128
     - 77
     - 0.24
     - 96
     - 0.01
   * - u_array.u_ic13
     - 213
     - 0.42
     - 0.123
     - 77
     - 0.23
     - 96
     - 0.01
   * - u_array.u_ic14
     - 181
     - 0.36
     - 0.138
     - 79
     - 0.23
     - 96
     - 0.01
   * - u_array.u_ic23
     - 213
     - 0.43
     - 0.125
     - 77
     - 0.23
     - 96
     - 0.01
   * - u_array.u_ic24
     - 181
     - 0.36
     - 0.141
     - 79
     - 0.24
     - 96
     - 0.01
   * - u_array.u_ic34
     - 181
     - 0.35
     - 0.140
     - 79
     - 0.23
     - 96
     - 0.01
   * - u_rescale
     - 4
     - 0.00
     - 0.000
     - 738
     - 1.15
     - 2690
     - 0.90
   * - u_obuf
     - 27
     - 0.03
     - 0.002
     - 32
     - 0.04
     - 627
     - 0.01
   * - u_ring
     - 199
     - 0.15
     - 0.001
     - 30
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
     - 64
     - 0.07
     - 60
     - 0.01
   * - total
     - 3083
     - 5.19
     - 0.082
     - 1660
     - 3.39
     - 5389
     - 1.08
