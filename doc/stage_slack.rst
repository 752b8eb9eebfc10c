Worst setup slack per pipeline stage
====================================

The table gives the worst setup slack of each pipeline stage of the
boundary cell, the internal cell and the rescale unit, at the slow corner
in functional mode. A stage is given by the registers that close it, and
its row names the worst of them over every cell of the type. Paths
through the SRAMs are estimates, because their timing views are typical
only.

``make stage-slack`` (``flow/stage_slack.tcl``) generates this file from
the sign-off run in ``build/signoff-final`` (verdict PASS, ``final.def`` with
SHA-256 prefix bb44c328bb6d). It times the routed netlist that the run
read with the run's own slow-corner parasitics, and it stops unless its
worst slack over the whole design equals the run's worst functional setup
slack at SS, 6.6 ps.

.. list-table::
   :header-rows: 1

   * - unit
     - stage
     - worst register
     - slack (ps)
   * - boundary cell
     - frame phase and multiplier selects
     - ``u_array.u_bc1.recip_select_q``
     - 331.4
   * - boundary cell
     - operand read for stage 1
     - ``u_array.u_bc4.operand_q[13]``
     - 11.8
   * - boundary cell
     - stage 1: p, k, q and row sum
     - ``u_array.u_bc2.east_rotation[8]``
     - 18.1
   * - boundary cell
     - stage 2: new u
     - ``u_array.u_bc2.u_3[11]``
     - 7.8
   * - boundary cell
     - stage 3: reciprocal seed and n
     - ``u_array.u_bc4.newton_4[10]``
     - 17.3
   * - boundary cell
     - stage 4: new 1/u and outgoing weight
     - ``u_array.u_bc2.next_weight_mantissa[6]``
     - 12.3
   * - internal cell
     - frame phase and operand selects
     - ``u_array.u_ic23.multiplicand_select_q[1]``
     - 339.7
   * - internal cell
     - operand read
     - ``u_array.u_ic34.factor_q[20]``
     - 151.5
   * - internal cell
     - multiply-add, first cycle
     - ``u_array.u_ic13.first_result_q[2]``
     - 7.4
   * - internal cell
     - multiply-add, second cycle
     - ``u_array.u_ic13.g_slot[1].u_value[2]``
     - 6.6
   * - internal cell
     - row passed east and south
     - ``u_array.u_ic23.east_k[31]``
     - 366.0
   * - rescale unit
     - factor registers
     - ``u_rescale.factor_q_mantissa[147]``
     - 368.7
   * - rescale unit
     - square root: input
     - ``u_rescale.u_rsqrt.target[0][3]``
     - 275.5
   * - rescale unit
     - square root: normalize
     - ``u_rescale.u_rsqrt.normal_exponent[2]``
     - 263.7
   * - rescale unit
     - square root: seed
     - ``u_rescale.u_rsqrt.seed[6]``
     - 237.8
   * - rescale unit
     - square root: square the seed
     - ``u_rescale.u_rsqrt.square_full[28]``
     - 45.6
   * - rescale unit
     - square root: round the square
     - ``u_rescale.u_rsqrt.square[14]``
     - 280.0
   * - rescale unit
     - square root: scale
     - ``u_rescale.u_rsqrt.scaled_full[29]``
     - 44.9
   * - rescale unit
     - square root: Newton term
     - ``u_rescale.u_rsqrt.newton[16]``
     - 283.9
   * - rescale unit
     - square root: refine
     - ``u_rescale.u_rsqrt.refined_full[19]``
     - 16.7
   * - rescale unit
     - square root: result
     - ``u_rescale.u_rsqrt.out_mantissa[9]``
     - 171.3
   * - rescale unit
     - Q column collection and write
     - ``u_rescale.q_write_data[8]``
     - 155.1
   * - rescale unit
     - column multiplier: round the sum
     - ``u_rescale.gen_column[2].u_column.short_sum[19]``
     - 104.6
   * - rescale unit
     - column multiplier: product
     - ``u_rescale.gen_column[3].u_column.product[38]``
     - 16.4
   * - rescale unit
     - column multiplier: exponent shift
     - ``u_rescale.gen_column[1].u_column.scaled_sticky``
     - 203.1
   * - rescale unit
     - column multiplier: result
     - ``u_rescale.gen_column[3].u_column.out_value[15]``
     - 38.9
   * - rescale unit
     - lane deskew
     - ``u_rescale.lane0_delay[118]``
     - 720.6
   * - rescale unit
     - slot state
     - ``u_rescale.held_active[2]``
     - 437.2
   * - rescale unit
     - read requests
     - ``u_rescale.own_v_enable``
     - 222.4
   * - rescale unit
     - read returns
     - ``u_rescale.accumulate_return``
     - 474.6
   * - rescale unit
     - eigenvectors: input
     - ``u_rescale.u_accumulator.stage_valid[3]``
     - 475.7
   * - rescale unit
     - eigenvectors: products
     - ``u_rescale.u_accumulator.product[0][27]``
     - 32.9
   * - rescale unit
     - eigenvectors: sum
     - ``u_rescale.u_accumulator.total[33]``
     - 45.8
   * - rescale unit
     - eigenvectors: result
     - ``u_rescale.u_accumulator.out_value[0]``
     - 151.1
   * - rescale unit
     - saturation flags
     - ``u_rescale.saturated[2]``
     - 514.8
   * - rescale unit
     - solution output
     - ``u_rescale.fin_data[15]``
     - 335.8
