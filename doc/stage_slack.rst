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
SHA-256 prefix e049b8f71622). It times the routed netlist that the run
read with the run's own slow-corner parasitics, and it stops unless its
worst slack over the whole design equals the run's worst functional setup
slack at SS, 8.2 ps.

.. list-table::
   :header-rows: 1

   * - unit
     - stage
     - worst register
     - slack (ps)
   * - boundary cell
     - frame phase and multiplier selects
     - ``u_array.u_bc4.carried_select_q``
     - 474.4
   * - boundary cell
     - operand read for stage 1
     - ``u_array.u_bc3.operand_q[0]``
     - 17.1
   * - boundary cell
     - stage 1: p, k, q and row sum
     - ``u_array.u_bc3.east_k[22]``
     - 8.2
   * - boundary cell
     - stage 2: new u
     - ``u_array.u_bc4.u_3[21]``
     - 8.8
   * - boundary cell
     - stage 3: reciprocal seed and n
     - ``u_array.u_bc2.newton_4[11]``
     - 8.7
   * - boundary cell
     - stage 4: new 1/u and outgoing weight
     - ``u_array.u_bc3.next_weight_exponent[2]``
     - 16.4
   * - boundary cell
     - saturation flags
     - ``u_array.u_bc1.u_saturation_valid``
     - 379.3
   * - internal cell
     - frame phase and operand selects
     - ``u_array.u_ic13.multiplicand_select_q[13]``
     - 248.4
   * - internal cell
     - operand read
     - ``u_array.u_ic34.factor_q[10]``
     - 49.4
   * - internal cell
     - multiply-add, first cycle
     - ``u_array.u_ic34.first_result_q[13]``
     - 12.0
   * - internal cell
     - multiply-add, second cycle
     - ``u_array.u_ic34.g_slot[3].u_value[12]``
     - 8.6
   * - internal cell
     - row passed east and south
     - ``u_array.u_ic12.east_k[31]``
     - 300.7
   * - internal cell
     - saturation flags
     - ``u_array.u_ic24.u_saturation_valid``
     - 20.6
   * - rescale unit
     - factor registers
     - ``u_rescale.q_factor_q[119]``
     - 88.7
   * - rescale unit
     - Q-pass factor: square of f and delay line
     - ``u_rescale.factor_square[29]``
     - 31.1
   * - rescale unit
     - Q-pass factor: product with u
     - ``u_rescale.check_high[36]``
     - 19.8
   * - rescale unit
     - Q-pass factor: sum of the halves
     - ``u_rescale.check_full[53]``
     - 48.3
   * - rescale unit
     - Q-pass factor: 2 - u f^2
     - ``u_rescale.correction[24]``
     - 65.3
   * - rescale unit
     - Q-pass factor: product with f
     - ``u_rescale.corrected_full[26]``
     - 23.8
   * - rescale unit
     - square root: input
     - ``u_rescale.u_rsqrt.value[21]``
     - 210.5
   * - rescale unit
     - square root: normalize
     - ``u_rescale.u_rsqrt.normal[15]``
     - 238.5
   * - rescale unit
     - square root: seed
     - ``u_rescale.u_rsqrt.seed[1]``
     - 230.8
   * - rescale unit
     - square root: square the seed
     - ``u_rescale.u_rsqrt.square_full[29]``
     - 20.8
   * - rescale unit
     - square root: round the square
     - ``u_rescale.u_rsqrt.square[14]``
     - 286.9
   * - rescale unit
     - square root: scale
     - ``u_rescale.u_rsqrt.scaled_full[28]``
     - 17.3
   * - rescale unit
     - square root: Newton term
     - ``u_rescale.u_rsqrt.newton[16]``
     - 238.2
   * - rescale unit
     - square root: refine
     - ``u_rescale.u_rsqrt.refined_full[23]``
     - 22.1
   * - rescale unit
     - square root: result
     - ``u_rescale.u_rsqrt.out_mantissa[3]``
     - 150.0
   * - rescale unit
     - Q column collection and write
     - ``u_rescale.q_write_data[34]``
     - 122.7
   * - rescale unit
     - column multiplier: round the sum
     - ``u_rescale.gen_column[0].u_column.short_sum[6]``
     - 51.6
   * - rescale unit
     - column multiplier: product
     - ``u_rescale.gen_column[1].u_column.product[31]``
     - 13.9
   * - rescale unit
     - column multiplier: exponent shift
     - ``u_rescale.gen_column[0].u_column.scaled_sticky``
     - 203.5
   * - rescale unit
     - column multiplier: result
     - ``u_rescale.gen_column[2].u_column.out_value[2]``
     - 18.6
   * - rescale unit
     - lane deskew
     - ``u_rescale.lane1_delay[84]``
     - 744.3
   * - rescale unit
     - slot state
     - ``u_rescale.held_last[1]``
     - 450.7
   * - rescale unit
     - read requests
     - ``u_rescale.own_v_address[3]``
     - 161.7
   * - rescale unit
     - read returns
     - ``u_rescale.accumulate_return``
     - 503.7
   * - rescale unit
     - eigenvectors: input
     - ``u_rescale.u_accumulator.stage_valid[0]``
     - 503.4
   * - rescale unit
     - eigenvectors: products
     - ``u_rescale.u_accumulator.product[1][27]``
     - 16.2
   * - rescale unit
     - eigenvectors: sum
     - ``u_rescale.u_accumulator.total[32]``
     - 25.0
   * - rescale unit
     - eigenvectors: result
     - ``u_rescale.u_accumulator.out_value[5]``
     - 76.5
   * - rescale unit
     - saturation flags
     - ``u_rescale.saturated[0]``
     - 318.9
   * - rescale unit
     - solution output
     - ``u_rescale.fin_valid``
     - 479.0
