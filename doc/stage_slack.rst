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
SHA-256 prefix 67bd6bf0d1bd). It times the routed netlist that the run
read with the run's own slow-corner parasitics, and it stops unless its
worst slack over the whole design equals the run's worst functional setup
slack at SS, 12.7 ps.

.. list-table::
   :header-rows: 1

   * - unit
     - stage
     - worst register
     - slack (ps)
   * - boundary cell
     - frame phase and multiplier selects
     - ``u_array.u_bc1.carried_select_q``
     - 513.0
   * - boundary cell
     - operand read for stage 1
     - ``u_array.u_bc3.operand_q[7]``
     - 38.1
   * - boundary cell
     - stage 1: p, k, q and row sum
     - ``u_array.u_bc2.east_rotation[12]``
     - 24.4
   * - boundary cell
     - stage 2: new u
     - ``u_array.u_bc3.g_slot[0].u_value[17]``
     - 16.7
   * - boundary cell
     - stage 3: reciprocal seed and n
     - ``u_array.u_bc3.partial_4[13]``
     - 13.3
   * - boundary cell
     - stage 4: new 1/u and outgoing weight
     - ``u_array.u_bc1.next_weight_mantissa[8]``
     - 29.2
   * - boundary cell
     - saturation flags
     - ``u_array.u_bc1.saturation_valid``
     - 387.0
   * - internal cell
     - frame phase and operand selects
     - ``u_array.u_ic12.subtract_q[2]``
     - 247.1
   * - internal cell
     - operand read
     - ``u_array.u_ic12.factor_q[9]``
     - 154.6
   * - internal cell
     - multiply-add, first cycle
     - ``u_array.u_ic12.first_result_q[10]``
     - 17.1
   * - internal cell
     - multiply-add, second cycle
     - ``u_array.u_ic34.g_slot[1].u_value[14]``
     - 12.7
   * - internal cell
     - row passed east and south
     - ``u_array.u_ic23.east_k[4]``
     - 319.9
   * - internal cell
     - saturation flags
     - ``u_array.u_ic14.saturation_valid``
     - 382.6
   * - rescale unit
     - factor registers
     - ``u_rescale.q_factor_q[262]``
     - 147.9
   * - rescale unit
     - Q-pass factor: square of f and delay line
     - ``u_rescale.factor_square[26]``
     - 53.6
   * - rescale unit
     - Q-pass factor: product with u
     - ``u_rescale.check_high[41]``
     - 31.0
   * - rescale unit
     - Q-pass factor: sum of the halves
     - ``u_rescale.check_full[39]``
     - 114.3
   * - rescale unit
     - Q-pass factor: 2 - u f^2
     - ``u_rescale.correction[25]``
     - 98.3
   * - rescale unit
     - Q-pass factor: product with f
     - ``u_rescale.corrected_full[28]``
     - 28.9
   * - rescale unit
     - square root: input
     - ``u_rescale.u_rsqrt.target[0][3]``
     - 237.5
   * - rescale unit
     - square root: normalize
     - ``u_rescale.u_rsqrt.normal[22]``
     - 292.6
   * - rescale unit
     - square root: seed
     - ``u_rescale.u_rsqrt.seed[7]``
     - 171.1
   * - rescale unit
     - square root: square the seed
     - ``u_rescale.u_rsqrt.square_full[28]``
     - 31.2
   * - rescale unit
     - square root: round the square
     - ``u_rescale.u_rsqrt.square[14]``
     - 270.4
   * - rescale unit
     - square root: scale
     - ``u_rescale.u_rsqrt.scaled_full[26]``
     - 38.0
   * - rescale unit
     - square root: Newton term
     - ``u_rescale.u_rsqrt.newton[16]``
     - 267.1
   * - rescale unit
     - square root: refine
     - ``u_rescale.u_rsqrt.refined_full[31]``
     - 32.2
   * - rescale unit
     - square root: result
     - ``u_rescale.u_rsqrt.out_mantissa[2]``
     - 277.7
   * - rescale unit
     - Q column collection and write
     - ``u_rescale.q_write_data[34]``
     - 99.0
   * - rescale unit
     - column multiplier: round the sum
     - ``u_rescale.gen_column[3].u_column.short_sum[13]``
     - 60.7
   * - rescale unit
     - column multiplier: product
     - ``u_rescale.gen_column[2].u_column.product[39]``
     - 31.5
   * - rescale unit
     - column multiplier: exponent shift
     - ``u_rescale.gen_column[1].u_column.scaled_sticky``
     - 208.9
   * - rescale unit
     - column multiplier: result
     - ``u_rescale.gen_column[3].u_column.out_value[4]``
     - 77.4
   * - rescale unit
     - lane deskew
     - ``u_rescale.lane2_delay[43]``
     - 738.2
   * - rescale unit
     - slot state
     - ``u_rescale.held_tag[19]``
     - 355.0
   * - rescale unit
     - read requests
     - ``u_rescale.own_v_enable``
     - 180.1
   * - rescale unit
     - read returns
     - ``u_rescale.accumulate_return``
     - 441.7
   * - rescale unit
     - eigenvectors: input
     - ``u_rescale.u_accumulator.stage_valid[3]``
     - 418.3
   * - rescale unit
     - eigenvectors: products
     - ``u_rescale.u_accumulator.product[1][30]``
     - 29.0
   * - rescale unit
     - eigenvectors: sum
     - ``u_rescale.u_accumulator.total[32]``
     - 31.7
   * - rescale unit
     - eigenvectors: result
     - ``u_rescale.u_accumulator.out_value[7]``
     - 272.5
   * - rescale unit
     - saturation flags
     - ``u_rescale.saturated[2]``
     - 288.4
   * - rescale unit
     - solution output
     - ``u_rescale.fin_valid``
     - 450.5
