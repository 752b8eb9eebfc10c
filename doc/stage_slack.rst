Worst setup slack per pipeline stage
====================================

The table gives the worst setup slack of each pipeline stage of the
boundary cell, the internal cell and the rescale unit, at the slow corner
in functional mode. A stage is given by the registers that close it, and
its row names the worst of them over every cell of the type. Paths
through the SRAMs are estimates, because their timing views are typical
only.

``make stage-slack`` (``flow/stage_slack.tcl``) generates this file from
the sign-off run in ``build/signoff/evd`` (verdict PASS, ``eco.def`` with
SHA-256 prefix f73994f636b1). It times the routed netlist that the run
read with the run's own slow-corner parasitics, and it stops unless its
worst slack over the whole design equals the run's worst functional setup
slack at SS, 11.3 ps.

.. list-table::
   :header-rows: 1

   * - unit
     - stage
     - worst register
     - slack (ps)
   * - boundary cell
     - frame phase and multiplier selects
     - ``u_array.u_bc4.carried_select_q``
     - 506.0
   * - boundary cell
     - operand read for stage 1
     - ``u_array.u_bc3.operand_q[15]``
     - 38.5
   * - boundary cell
     - stage 1: p, k, q and row sum
     - ``u_array.u_bc2.east_k[18]``
     - 11.3
   * - boundary cell
     - stage 2: new u
     - ``u_array.u_bc3.g_slot[0].u_value[17]``
     - 17.9
   * - boundary cell
     - stage 3: reciprocal seed and n
     - ``u_array.u_bc2.newton_4[6]``
     - 18.0
   * - boundary cell
     - stage 4: new 1/u and outgoing weight
     - ``u_array.u_bc1.g_slot[3].recip_mantissa_value[0]``
     - 28.2
   * - boundary cell
     - saturation flags
     - ``u_array.u_bc3.saturation_valid``
     - 437.1
   * - internal cell
     - frame phase and operand selects
     - ``u_array.u_ic24.multiplicand_select_q[5]``
     - 249.4
   * - internal cell
     - operand read
     - ``u_array.u_ic24.factor_q[14]``
     - 165.8
   * - internal cell
     - multiply-add, first cycle
     - ``u_array.u_ic34.first_result_q[13]``
     - 16.6
   * - internal cell
     - multiply-add, second cycle
     - ``u_array.u_ic13.g_slot[2].u_value[21]``
     - 12.8
   * - internal cell
     - row passed east and south
     - ``u_array.u_ic14.east_rotation[15]``
     - 296.0
   * - internal cell
     - saturation flags
     - ``u_array.u_ic13.result_clamp_q``
     - 20.5
   * - rescale unit
     - factor registers
     - ``u_rescale.q_factor_q[44]``
     - 152.8
   * - rescale unit
     - Q-pass factor: square of f and delay line
     - ``u_rescale.factor_square[28]``
     - 42.1
   * - rescale unit
     - Q-pass factor: product with u
     - ``u_rescale.check_low[27]``
     - 37.0
   * - rescale unit
     - Q-pass factor: sum of the halves
     - ``u_rescale.check_full[53]``
     - 94.6
   * - rescale unit
     - Q-pass factor: 2 - u f^2
     - ``u_rescale.correction[25]``
     - 81.2
   * - rescale unit
     - Q-pass factor: product with f
     - ``u_rescale.corrected_full[31]``
     - 34.5
   * - rescale unit
     - square root: input
     - ``u_rescale.u_rsqrt.value[12]``
     - 227.0
   * - rescale unit
     - square root: normalize
     - ``u_rescale.u_rsqrt.normal[15]``
     - 252.0
   * - rescale unit
     - square root: seed
     - ``u_rescale.u_rsqrt.seed[8]``
     - 248.6
   * - rescale unit
     - square root: square the seed
     - ``u_rescale.u_rsqrt.square_full[29]``
     - 27.5
   * - rescale unit
     - square root: round the square
     - ``u_rescale.u_rsqrt.square[14]``
     - 290.9
   * - rescale unit
     - square root: scale
     - ``u_rescale.u_rsqrt.scaled_full[29]``
     - 36.0
   * - rescale unit
     - square root: Newton term
     - ``u_rescale.u_rsqrt.newton[16]``
     - 235.2
   * - rescale unit
     - square root: refine
     - ``u_rescale.u_rsqrt.refined_full[27]``
     - 41.5
   * - rescale unit
     - square root: result
     - ``u_rescale.u_rsqrt.out_mantissa[12]``
     - 224.2
   * - rescale unit
     - Q column collection and write
     - ``u_rescale.q_hold[31]``
     - 198.8
   * - rescale unit
     - column multiplier: round the sum
     - ``u_rescale.gen_column[0].u_column.short_sum[1]``
     - 101.0
   * - rescale unit
     - column multiplier: product
     - ``u_rescale.gen_column[3].u_column.product[32]``
     - 32.6
   * - rescale unit
     - column multiplier: exponent shift
     - ``u_rescale.gen_column[0].u_column.scaled_sticky``
     - 216.0
   * - rescale unit
     - column multiplier: result
     - ``u_rescale.gen_column[2].u_column.out_value[2]``
     - 57.5
   * - rescale unit
     - lane deskew
     - ``u_rescale.lane2_delay[29]``
     - 761.9
   * - rescale unit
     - slot state
     - ``u_rescale.held_active[2]``
     - 478.8
   * - rescale unit
     - read requests
     - ``u_rescale.own_v_enable``
     - 185.4
   * - rescale unit
     - read returns
     - ``u_rescale.accumulate_return``
     - 361.5
   * - rescale unit
     - eigenvectors: input
     - ``u_rescale.u_accumulator.stage_valid[3]``
     - 360.0
   * - rescale unit
     - eigenvectors: products
     - ``u_rescale.u_accumulator.product[0][30]``
     - 36.5
   * - rescale unit
     - eigenvectors: sum
     - ``u_rescale.u_accumulator.total[32]``
     - 51.8
   * - rescale unit
     - eigenvectors: result
     - ``u_rescale.u_accumulator.out_value[13]``
     - 149.1
   * - rescale unit
     - saturation flags
     - ``u_rescale.saturated[0]``
     - 331.6
   * - rescale unit
     - solution output
     - ``u_rescale.fin_data[51]``
     - 471.6
