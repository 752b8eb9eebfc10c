Worst setup slack per pipeline stage
====================================

The table gives the worst setup slack of each pipeline stage of the
boundary cell, the internal cell and the rescale unit, at the slow corner
in functional mode. A stage is given by the registers that close it, and
its row names the worst of them over every cell of the type. Paths
through the SRAMs are estimates, because their timing views are typical
only.

``make stage-slack`` (``flow/stage_slack.tcl``) generates this file from
the sign-off run in ``build/signoff/evd`` (verdict PASS, ``patch.def`` with
SHA-256 prefix 25dd81ce7dcc). It times the routed netlist that the run
read with the run's own slow-corner parasitics, and it stops unless its
worst slack over the whole design equals the run's worst functional setup
slack at SS, 10.9 ps.

.. list-table::
   :header-rows: 1

   * - unit
     - stage
     - worst register
     - slack (ps)
   * - boundary cell
     - frame phase and multiplier selects
     - ``u_array.u_bc3.carried_select_q``
     - 432.0
   * - boundary cell
     - operand read for stage 1
     - ``u_array.u_bc1.operand_q[4]``
     - 32.3
   * - boundary cell
     - stage 1: p, k, q and row sum
     - ``u_array.u_bc2.east_rotation[13]``
     - 19.4
   * - boundary cell
     - stage 2: new u
     - ``u_array.u_bc4.g_slot[0].u_value[21]``
     - 10.9
   * - boundary cell
     - stage 3: reciprocal seed and n
     - ``u_array.u_bc1.partial_4[9]``
     - 17.2
   * - boundary cell
     - stage 4: new 1/u and outgoing weight
     - ``u_array.u_bc3.next_weight_mantissa[6]``
     - 21.0
   * - boundary cell
     - saturation flags
     - ``u_array.u_bc4.saturation_valid``
     - 370.5
   * - internal cell
     - frame phase and operand selects
     - ``u_array.u_ic12.addend_select_q[32]``
     - 296.3
   * - internal cell
     - operand read
     - ``u_array.u_ic34.u_read_q[5]``
     - 143.3
   * - internal cell
     - multiply-add, first cycle
     - ``u_array.u_ic13.first_result_q[12]``
     - 18.1
   * - internal cell
     - multiply-add, second cycle
     - ``u_array.u_ic34.g_slot[1].u_value[19]``
     - 13.8
   * - internal cell
     - row passed east and south
     - ``u_array.u_ic23.east_k[6]``
     - 324.0
   * - internal cell
     - saturation flags
     - ``u_array.u_ic13.result_clamp_q``
     - 20.4
   * - rescale unit
     - factor registers
     - ``u_rescale.q_factor_q[95]``
     - 151.0
   * - rescale unit
     - Q-pass factor: square of f and delay line
     - ``u_rescale.factor_square[28]``
     - 47.6
   * - rescale unit
     - Q-pass factor: product with u
     - ``u_rescale.check_low[32]``
     - 45.6
   * - rescale unit
     - Q-pass factor: sum of the halves
     - ``u_rescale.check_full[53]``
     - 103.4
   * - rescale unit
     - Q-pass factor: 2 - u f^2
     - ``u_rescale.correction[25]``
     - 101.9
   * - rescale unit
     - Q-pass factor: product with f
     - ``u_rescale.corrected_full[30]``
     - 32.7
   * - rescale unit
     - square root: input
     - ``u_rescale.u_rsqrt.value[22]``
     - 311.3
   * - rescale unit
     - square root: normalize
     - ``u_rescale.u_rsqrt.normal[22]``
     - 187.6
   * - rescale unit
     - square root: seed
     - ``u_rescale.u_rsqrt.seed[5]``
     - 157.1
   * - rescale unit
     - square root: square the seed
     - ``u_rescale.u_rsqrt.square_full[28]``
     - 29.2
   * - rescale unit
     - square root: round the square
     - ``u_rescale.u_rsqrt.square[14]``
     - 257.0
   * - rescale unit
     - square root: scale
     - ``u_rescale.u_rsqrt.scaled_full[29]``
     - 41.6
   * - rescale unit
     - square root: Newton term
     - ``u_rescale.u_rsqrt.newton[16]``
     - 257.2
   * - rescale unit
     - square root: refine
     - ``u_rescale.u_rsqrt.refined_full[31]``
     - 47.9
   * - rescale unit
     - square root: result
     - ``u_rescale.u_rsqrt.out_mantissa[11]``
     - 230.3
   * - rescale unit
     - Q column collection and write
     - ``u_rescale.q_write_data[19]``
     - 142.9
   * - rescale unit
     - column multiplier: round the sum
     - ``u_rescale.gen_column[0].u_column.short_sum[3]``
     - 103.5
   * - rescale unit
     - column multiplier: product
     - ``u_rescale.gen_column[3].u_column.product[32]``
     - 24.4
   * - rescale unit
     - column multiplier: exponent shift
     - ``u_rescale.gen_column[1].u_column.scaled_sticky``
     - 235.4
   * - rescale unit
     - column multiplier: result
     - ``u_rescale.gen_column[1].u_column.out_value[6]``
     - 83.9
   * - rescale unit
     - lane deskew
     - ``u_rescale.lane2_delay[36]``
     - 760.8
   * - rescale unit
     - slot state
     - ``u_rescale.held_active[0]``
     - 427.9
   * - rescale unit
     - read requests
     - ``u_rescale.own_r_enable``
     - 214.0
   * - rescale unit
     - read returns
     - ``u_rescale.accumulate_return``
     - 508.8
   * - rescale unit
     - eigenvectors: input
     - ``u_rescale.u_accumulator.stage_valid[3]``
     - 503.0
   * - rescale unit
     - eigenvectors: products
     - ``u_rescale.u_accumulator.product[2][30]``
     - 26.4
   * - rescale unit
     - eigenvectors: sum
     - ``u_rescale.u_accumulator.total[32]``
     - 37.7
   * - rescale unit
     - eigenvectors: result
     - ``u_rescale.u_accumulator.out_value[13]``
     - 152.6
   * - rescale unit
     - saturation flags
     - ``u_rescale.saturated[1]``
     - 401.8
   * - rescale unit
     - solution output
     - ``u_rescale.fin_data[16]``
     - 541.2
