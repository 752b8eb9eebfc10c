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
SHA-256 prefix 4f5ec7e0696e). It times the routed netlist that the run
read with the run's own slow-corner parasitics, and it stops unless its
worst slack over the whole design equals the run's worst functional setup
slack at SS, 11.1 ps.

.. list-table::
   :header-rows: 1

   * - unit
     - stage
     - worst register
     - slack (ps)
   * - boundary cell
     - frame phase and multiplier selects
     - ``u_array.u_bc3.phase_q[2]``
     - 550.2
   * - boundary cell
     - operand read for stage 1
     - ``u_array.u_bc2.operand_q[12]``
     - 20.1
   * - boundary cell
     - stage 1: p, k, q and row sum
     - ``u_array.u_bc1.east_k[16]``
     - 13.3
   * - boundary cell
     - stage 2: new u
     - ``u_array.u_bc3.g_slot[3].u_value[21]``
     - 11.1
   * - boundary cell
     - stage 3: reciprocal seed and n
     - ``u_array.u_bc1.partial_4[14]``
     - 13.1
   * - boundary cell
     - stage 4: new 1/u and outgoing weight
     - ``u_array.u_bc2.next_weight_exponent[2]``
     - 15.7
   * - boundary cell
     - saturation flags
     - ``u_array.u_bc2.u_saturation_valid``
     - 411.6
   * - internal cell
     - frame phase and operand selects
     - ``u_array.u_ic24.subtract_q[1]``
     - 308.7
   * - internal cell
     - operand read
     - ``u_array.u_ic34.u_read_q[1]``
     - 153.3
   * - internal cell
     - multiply-add, first cycle
     - ``u_array.u_ic34.first_result_q[0]``
     - 13.9
   * - internal cell
     - multiply-add, second cycle
     - ``u_array.u_ic14.g_slot[3].u_value[22]``
     - 11.9
   * - internal cell
     - row passed east and south
     - ``u_array.u_ic23.east_rotation[7]``
     - 337.4
   * - internal cell
     - saturation flags
     - ``u_array.u_ic34.result_clamp_q``
     - 23.1
   * - rescale unit
     - factor registers
     - ``u_rescale.q_factor_q[95]``
     - 125.4
   * - rescale unit
     - Q-pass factor: square of f and delay line
     - ``u_rescale.factor_square[31]``
     - 30.7
   * - rescale unit
     - Q-pass factor: product with u
     - ``u_rescale.check_low[39]``
     - 50.6
   * - rescale unit
     - Q-pass factor: sum of the halves
     - ``u_rescale.check_full[53]``
     - 54.1
   * - rescale unit
     - Q-pass factor: 2 - u f^2
     - ``u_rescale.correction[25]``
     - 77.5
   * - rescale unit
     - Q-pass factor: product with f
     - ``u_rescale.corrected_full[32]``
     - 28.9
   * - rescale unit
     - square root: input
     - ``u_rescale.u_rsqrt.value[2]``
     - 289.9
   * - rescale unit
     - square root: normalize
     - ``u_rescale.u_rsqrt.normal[18]``
     - 256.7
   * - rescale unit
     - square root: seed
     - ``u_rescale.u_rsqrt.seed[1]``
     - 193.1
   * - rescale unit
     - square root: square the seed
     - ``u_rescale.u_rsqrt.square_full[29]``
     - 32.0
   * - rescale unit
     - square root: round the square
     - ``u_rescale.u_rsqrt.square[14]``
     - 297.6
   * - rescale unit
     - square root: scale
     - ``u_rescale.u_rsqrt.scaled_full[25]``
     - 41.2
   * - rescale unit
     - square root: Newton term
     - ``u_rescale.u_rsqrt.newton[16]``
     - 281.7
   * - rescale unit
     - square root: refine
     - ``u_rescale.u_rsqrt.refined_full[31]``
     - 31.3
   * - rescale unit
     - square root: result
     - ``u_rescale.u_rsqrt.out_mantissa[13]``
     - 243.8
   * - rescale unit
     - Q column collection and write
     - ``u_rescale.q_write_data[9]``
     - 152.2
   * - rescale unit
     - column multiplier: round the sum
     - ``u_rescale.gen_column[1].u_column.short_sum[10]``
     - 98.0
   * - rescale unit
     - column multiplier: product
     - ``u_rescale.gen_column[3].u_column.product[31]``
     - 33.3
   * - rescale unit
     - column multiplier: exponent shift
     - ``u_rescale.gen_column[0].u_column.scaled_sticky``
     - 228.9
   * - rescale unit
     - column multiplier: result
     - ``u_rescale.gen_column[3].u_column.out_value[0]``
     - 14.5
   * - rescale unit
     - lane deskew
     - ``u_rescale.lane2_delay[4]``
     - 729.4
   * - rescale unit
     - slot state
     - ``u_rescale.held_active[0]``
     - 410.0
   * - rescale unit
     - read requests
     - ``u_rescale.own_r_enable``
     - 209.8
   * - rescale unit
     - read returns
     - ``u_rescale.read_out_return``
     - 483.7
   * - rescale unit
     - eigenvectors: input
     - ``u_rescale.u_accumulator.stage_valid[0]``
     - 516.4
   * - rescale unit
     - eigenvectors: products
     - ``u_rescale.u_accumulator.product[1][30]``
     - 35.9
   * - rescale unit
     - eigenvectors: sum
     - ``u_rescale.u_accumulator.total[32]``
     - 37.2
   * - rescale unit
     - eigenvectors: result
     - ``u_rescale.u_accumulator.out_value[8]``
     - 124.4
   * - rescale unit
     - saturation flags
     - ``u_rescale.saturated[0]``
     - 330.0
   * - rescale unit
     - solution output
     - ``u_rescale.fin_tag[2]``
     - 511.8
