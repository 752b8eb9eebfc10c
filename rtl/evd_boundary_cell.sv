// Array boundary cell

module evd_boundary_cell
  import evd_pkg::*;
#(
  parameter int ROW = 0
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic [6:0]                  phase,

  input  logic                        north_valid,
  input  logic signed [15:0]          north_data,
  input  logic [15:0]                 weight_mantissa,
  input  logic [3:0]                  weight_exponent,
  input  logic [3:0][23:0]            q_factor_mantissa,
  input  logic [3:0][3:0]             factor_exponent,

  output logic                        east_valid,
  output logic signed [16:0]          east_rotation,
  output logic signed [31:0]          east_k,
  output logic signed [SUM_BITS-1:0]  east_sum,

  output logic [15:0]                 next_weight_mantissa,
  output logic [3:0]                  next_weight_exponent,

  output logic                        q_valid,
  output logic [1:0]                  q_slot,
  output logic                        sum_valid,
  output logic [1:0]                  sum_slot,
  output logic                        diag_valid,
  output logic [U_BITS-1:0]           diag_data,
  output logic [1:0]                  diag_slot,

  output logic                        saturation_valid,
  output logic [1:0]                  saturation_slot,
  output logic                        u_saturation_valid,
  output logic [1:0]                  u_saturation_slot
);

  localparam int OFFSET = ENTRY_DELAY + BOUNDARY_SPACING * ROW;
  localparam logic [6:0] LEAD = 7'(OFFSET - 1);

  typedef logic [63:0][14:0] seed_table_t;

  function automatic seed_table_t recip_seed_table();
    seed_table_t entries;
    for (int index = 0; index < 64; index++) begin
      entries[index] = 15'((((1 << 23) / (129 + 2 * index)) + 1) >> 1);
    end
    return entries;
  endfunction

  localparam seed_table_t RECIP_TABLE = recip_seed_table();

  function automatic logic [1:0] pass_of(input logic [2:0] window);
    case (window)
      3'(WINDOW_G0_A), 3'(WINDOW_G1_A): pass_of = PASS_A;
      3'(WINDOW_G0_Q), 3'(WINDOW_G1_Q): pass_of = PASS_Q;
      default: pass_of = PASS_R;
    endcase
  endfunction

  // u leaves stage 2 unsaturated, with up to three bits above Q1.23, and is saturated where it is read
  function automatic logic [22:0] saturated(input logic [25:0] value);
    return value[25:23] != '0 ? 23'h7fffff : value[22:0];
  endfunction

  function automatic logic [4:0] leading_shift(input logic [22:0] value);
    leading_shift = 5'd0;
    for (int b = 0; b < 23; b++) begin
      if (value[b]) begin
        leading_shift = 5'(22 - b);
      end
    end
  endfunction

  // Derive the local frame phase

  logic [6:0] phase_next;
  logic [6:0] phase_q;
  logic [1:0] slot_now;
  logic [1:0] pass_now;

  always_comb begin
    if (phase >= LEAD) begin
      phase_next = phase - LEAD;
    end else begin
      phase_next = phase + 7'(FRAME_CYCLES) - LEAD;
    end
  end

  always_ff @(posedge clk) begin
    phase_q <= phase_next;
  end

  // Stages 1 and 2 of a row see the same phase bits above bit 0
  assign slot_now = {phase_q[4], phase_q[1]};
  assign pass_now = pass_of(phase_q[6:4]);

  // Decode the next cycle

  logic [1:0] pass_next;
  logic [1:0] slot_next;
  logic       first_next;
  logic       zero_next;

  assign pass_next = pass_of(phase_next[6:4]);
  assign slot_next = {phase_next[4], phase_next[1]};
  assign first_next = !phase_next[0];
  assign zero_next = pass_next == PASS_A && phase_next[3:2] == 2'd0;

  // Stages 1 and 2 run on even and odd phases and share the weight multiplier, with a select
  // register of its own to keep the fanout low
  logic carried_select_q;

  always_ff @(posedge clk) begin
    carried_select_q <= !first_next;
  end

  // Hold the slot state behind the group clock gates

  logic [1:0]  state_enable;
  logic [1:0]  state_clk;
  logic [25:0] u_state [SLOTS];
  logic [15:0] recip_mantissa_state [SLOTS];
  logic [4:0]  recip_exponent_state [SLOTS];
  logic        u_write;
  logic [25:0] u_new;
  logic        recip_write;
  logic [1:0]  recip_slot;
  logic [15:0] recip_mantissa_new;
  logic [4:0]  recip_exponent_new;

  for (genvar group = 0; group < 2; group++) begin : g_group
    assign state_enable[group] = (u_write && slot_now[1] == 1'(group))
                               || (recip_write && recip_slot[1] == 1'(group));

    evd_clock_gate u_state_gate (
      .clk(clk),
      .enable(state_enable[group]),
      .test_enable(scan_en),
      .gated_clk(state_clk[group])
    );
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic [25:0] u_value;
    logic [15:0] recip_mantissa_value;
    logic [4:0]  recip_exponent_value;

    always_ff @(posedge state_clk[s / 2]) begin
      if (u_write && slot_now == 2'(s)) begin
        u_value <= u_new;
      end
      if (recip_write && recip_slot == 2'(s)) begin
        recip_mantissa_value <= recip_mantissa_new;
        recip_exponent_value <= recip_exponent_new;
      end
    end

    assign u_state[s] = u_value;
    assign recip_mantissa_state[s] = recip_mantissa_value;
    assign recip_exponent_state[s] = recip_exponent_value;
  end

  // Read the stage 1 operands one cycle ahead

  logic        recip_bypass;
  logic [23:0] operand_q;
  logic [4:0]  q_drop_q;
  logic [23:0] half_q;
  logic [4:0]  k_exponent_q;
  logic [22:0] u_old_q;

  // Stage 4 of the slot's previous row writes 1/u in this same cycle, so take it from there
  assign recip_bypass = recip_write && recip_slot == slot_next;

  always_ff @(posedge clk) begin
    if (first_next) begin
      case (pass_next)
        PASS_A: begin
          if (zero_next) begin
            operand_q <= '0;
            k_exponent_q <= '0;
          end else if (recip_bypass) begin
            operand_q <= 24'(recip_mantissa_new);
            k_exponent_q <= recip_exponent_new;
          end else begin
            operand_q <= 24'(recip_mantissa_state[slot_next]);
            k_exponent_q <= recip_exponent_state[slot_next];
          end
          q_drop_q <= 5'd7;
          half_q <= 24'h4000;
        end
        PASS_Q: begin
          operand_q <= q_factor_mantissa[slot_next];
          q_drop_q <= 5'd16 - 5'(factor_exponent[slot_next]);
          half_q <= 24'h800000 >> factor_exponent[slot_next];
        end
        default: begin
          operand_q <= {1'b0, saturated(u_state[slot_next])};
          q_drop_q <= 5'd0;
          half_q <= '0;
        end
      endcase
      u_old_q <= zero_next ? '0 : saturated(u_state[slot_next]);
    end
  end

  // Form k, q or the first term of the row sum

  logic signed [40:0] product_1;
  logic signed [32:0] q_rounded_1;
  logic signed [15:0] k_rounded_1;
  logic signed [15:0] q_1;

  // Add the half into the product so that one sum rounds it. The half is that of
  // bit 15 for k in the A pass and of bit 24 - e for q, in Q2.14, in the Q pass, and
  // none for the row sum of the R pass.
  assign product_1 = north_data * $signed({1'b0, operand_q}) + $signed({17'd0, half_q});

  // Drop the low bits and clear the last bit of a tie. The Q pass drops 8 + (16 - e)
  // bits, since its exponent is at most 12.
  always_comb begin
    q_rounded_1 = 33'(product_1 >>> 8) >>> q_drop_q;
    if ((product_1[24:0] & ~(25'h1ffffff << (5'd8 + q_drop_q))) == '0) begin
      q_rounded_1[0] = 1'b0;
    end
    k_rounded_1 = product_1[30:15];
    if (product_1[14:0] == '0) begin
      k_rounded_1[0] = 1'b0;
    end
  end

  // Saturate q
  logic q_clamp_1;

  assign q_clamp_1 = !(q_rounded_1[32:15] == '0 || q_rounded_1[32:15] == '1);

  always_comb begin
    if (!q_clamp_1) begin
      q_1 = q_rounded_1[15:0];
    end else if (q_rounded_1[32]) begin
      q_1 = 16'sh8000;
    end else begin
      q_1 = 16'sh7fff;
    end
  end

  // Scale k by its exponent and saturate the product to 32 bits
  logic signed [47:0] k_wide_1;
  logic signed [31:0] k_1;
  logic               k_clamp_1;

  assign k_wide_1 = 48'(k_rounded_1) <<< k_exponent_q;
  assign k_clamp_1 = !(k_wide_1[47:31] == '0 || k_wide_1[47:31] == '1);

  always_comb begin
    if (!k_clamp_1) begin
      k_1 = k_wide_1[31:0];
    end else if (k_wide_1[47]) begin
      k_1 = 32'sh8000_0000;
    end else begin
      k_1 = 32'sh7fff_ffff;
    end
  end

  // Flag a saturated k or q from its clamp select, registered with the value that it sends east (design
  // review, row 34). The last boundary sends no k, so its k is not a saturation point.
  logic east_clamp;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      east_clamp <= 1'b0;
    end else if (north_valid) begin
      east_clamp <= (pass_now == PASS_A && ROW < 3 && k_clamp_1) || (pass_now == PASS_Q && q_clamp_1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      saturation_valid <= 1'b0;
    end else begin
      saturation_valid <= east_valid && east_clamp;
    end
  end

  always_ff @(posedge clk) begin
    saturation_slot <= slot_now;
  end

  // Share the weight multiplier between v m_w in stage 1 and the carried weight in stage 2

  logic signed [15:0] weight_left;
  logic [15:0]        weight_right;
  logic signed [32:0] weight_product;
  logic [15:0]        weight_mantissa_2;
  logic [14:0]        old_mantissa_2;

  assign weight_left = carried_select_q ? $signed({1'b0, old_mantissa_2}) : north_data;
  assign weight_right = carried_select_q ? weight_mantissa_2 : weight_mantissa;
  assign weight_product = weight_left * $signed({1'b0, weight_right})
                        + (carried_select_q ? 33'sh4000 : 33'sd0);

  // Round p = v m_w / 2^(15 + e_w)

  logic [32:0]        p_below_1;
  logic signed [17:0] p_quotient_1;
  logic               p_round_1;
  logic signed [15:0] p_1;

  assign p_below_1 = ~({33{1'b1}} << (6'd14 + 6'(weight_exponent)));
  assign p_quotient_1 = 18'(weight_product >>> (6'd15 + 6'(weight_exponent)));
  assign p_round_1 = weight_product[6'd14 + 6'(weight_exponent)]
                  && ((33'(weight_product) & p_below_1) != '0 || p_quotient_1[0]);
  assign p_1 = 16'(p_quotient_1 + 18'(p_round_1));

  // Normalize the old u for the carried weight

  logic [4:0]  old_shift_1;
  logic [22:0] old_normal_1;
  logic [14:0] old_mantissa_1;

  assign old_shift_1 = leading_shift(u_old_q);
  assign old_normal_1 = u_old_q << old_shift_1;
  assign old_mantissa_1 = old_normal_1[22:8];

  // Pass the row values east

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      east_valid <= 1'b0;
    end else begin
      east_valid <= north_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (north_valid) begin
      case (pass_now)
        PASS_A: begin
          east_rotation <= 17'(p_1);
          east_k <= k_1;
        end
        PASS_Q: begin
          east_rotation <= {q_1, 1'b0};
        end
        default: begin
          east_sum <= SUM_BITS'(product_1);
        end
      endcase
    end
  end

  assign q_valid = east_valid && pass_now == PASS_Q;
  assign q_slot = slot_now;
  assign sum_valid = east_valid && pass_now == PASS_R;
  assign sum_slot = slot_now;

  // Register stage 2

  logic               valid_2;
  logic signed [15:0] v_2;
  logic signed [31:0] weighted_2;
  logic [3:0]         weight_exponent_2;
  logic [22:0]        u_old_2;
  logic [4:0]         old_shift_2;
  logic               last_row_2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_2 <= 1'b0;
    end else begin
      valid_2 <= north_valid && pass_now == PASS_A;
    end
  end

  always_ff @(posedge clk) begin
    if (north_valid && pass_now == PASS_A) begin
      v_2 <= north_data;
      weighted_2 <= weight_product[31:0];
      weight_mantissa_2 <= weight_mantissa;
      weight_exponent_2 <= weight_exponent;
      u_old_2 <= u_old_q;
      old_shift_2 <= old_shift_1;
      old_mantissa_2 <= old_mantissa_1;
      last_row_2 <= phase_q[3:2] == 2'd3;
    end
  end

  // Add w v^2 to u, rounded at bit 22 + e_w. Since u is whole at that bit, the square is
  // shifted and rounded alone and u is added after the shift, to a tie's even result.

  logic signed [47:0] square_2;
  logic [5:0]         drop_2;
  logic [24:0]        square_high_2;
  logic               square_half_2;
  logic               square_sticky_2;
  logic               square_up_2;
  logic [25:0]        u_rounded_2;

  assign square_2 = weighted_2 * v_2;
  assign drop_2 = 6'd22 + 6'(weight_exponent_2);
  assign square_high_2 = 25'(square_2[46:0] >> drop_2);
  assign square_half_2 = square_2[drop_2 - 6'd1];
  assign square_sticky_2 = (square_2[46:0] & ~({47{1'b1}} << (drop_2 - 6'd1))) != '0;
  assign square_up_2 = square_half_2 && (square_sticky_2 || (u_old_2[0] ^ square_high_2[0]));
  assign u_rounded_2 = 26'(u_old_2) + 26'(square_high_2) + 26'(square_up_2);

  assign u_new = u_rounded_2;
  assign u_write = valid_2;

  // Round the carried weight

  logic [14:0] carried_2;

  always_comb begin
    carried_2 = weight_product[29:15];
    if (weight_product[14:0] == '0) begin
      carried_2[0] = 1'b0;
    end
  end

  // Register stage 3

  logic        valid_3;
  logic [1:0]  slot_3;
  logic        last_row_3;
  logic [25:0] u_3;
  logic [14:0] carried_3;
  logic [5:0]  exponent_sum_3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_3 <= 1'b0;
    end else begin
      valid_3 <= valid_2;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_2) begin
      slot_3 <= slot_now;
      last_row_3 <= last_row_2;
      u_3 <= u_new;
      carried_3 <= carried_2;
      exponent_sum_3 <= 6'(weight_exponent_2) + 6'(old_shift_2);
    end
  end

  assign diag_valid = valid_3 && last_row_3;
  assign diag_data = {1'b0, saturated(u_3)};
  assign diag_slot = slot_3;

  // Look up the reciprocal seed

  logic [4:0]        new_shift_3;
  logic [22:0]       new_normal_3;
  logic [14:0]       new_mantissa_3;
  logic [14:0]       seed_3;
  logic signed [6:0] base_exponent_3;

  // A saturated u normalizes to itself, so the overflow bits only override the shifter's result
  assign new_shift_3 = u_3[25:23] != '0 ? 5'd0 : leading_shift(u_3[22:0]);
  assign new_normal_3 = u_3[25:23] != '0 ? 23'h7fffff : u_3[22:0] << new_shift_3;
  assign new_mantissa_3 = new_normal_3[22:8];
  assign seed_3 = RECIP_TABLE[new_mantissa_3[13:8]];
  assign base_exponent_3 = $signed(7'(exponent_sum_3)) - $signed(7'(new_shift_3)) - 7'sd1;

  // Form n = 2 - c y0 in stage 3, with c = 2 (u << s). The Newton steps of stages 3 and 4
  // have multipliers of their own, so that no path runs from stage 3 through stage 4's product.

  logic signed [33:0] newton_product_3;
  logic [15:0]        newton_3;
  logic [15:0]        newton_4;
  logic [14:0]        seed_4;

  // Add (~c) y0 + y0, which is -c y0
  assign newton_product_3 = ~$signed({2'b0, new_mantissa_3, 1'b0}) * $signed({1'b0, seed_3})
                          + 34'sh8000_4000 + $signed({19'd0, seed_3});

  always_comb begin
    newton_3 = newton_product_3[30:15];
    if (newton_product_3[14:0] == '0) begin
      newton_3[0] = 1'b0;
    end
  end

  // Multiply the carried weight by y0

  logic [30:0] ratio_product_3;
  logic [14:0] partial_3;
  logic [14:0] partial_4;

  assign ratio_product_3 = carried_3 * {1'b0, seed_3} + 31'h4000;

  always_comb begin
    partial_3 = ratio_product_3[29:15];
    if (ratio_product_3[14:0] == '0) begin
      partial_3[0] = 1'b0;
    end
  end

  // Register stage 4

  logic              valid_4;
  logic              u_zero_4;
  logic [4:0]        new_shift_4;
  logic signed [6:0] base_exponent_4;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_4 <= 1'b0;
    end else begin
      valid_4 <= valid_3;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_3) begin
      recip_slot <= slot_3;
      u_zero_4 <= u_3 == '0;
      new_shift_4 <= new_shift_3;
      seed_4 <= seed_3;
      newton_4 <= newton_3;
      partial_4 <= partial_3;
      base_exponent_4 <= base_exponent_3;
    end
  end

  // Round the new 1/u = y0 n

  logic [33:0] newton_product_4;
  logic [15:0] recip_rounded_4;

  assign newton_product_4 = newton_4 * seed_4 + 34'h4000;

  always_comb begin
    recip_rounded_4 = newton_product_4[30:15];
    if (newton_product_4[14:0] == '0) begin
      recip_rounded_4[0] = 1'b0;
    end
  end

  always_comb begin
    if (u_zero_4) begin
      recip_mantissa_new = '0;
      recip_exponent_new = '0;
    end else begin
      recip_mantissa_new = recip_rounded_4 > 16'h8000 ? 16'h8000 : recip_rounded_4;
      recip_exponent_new = new_shift_4 + 5'd1;
    end
  end

  assign recip_write = valid_4;

  // Flag a saturated u'. Stage 3 holds it rounded and not yet clamped, so its bits above Q1.23 are the
  // clamp select. Its slot is that of the 1/u write.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      u_saturation_valid <= 1'b0;
    end else begin
      u_saturation_valid <= valid_3 && u_3[25:23] != '0;
    end
  end

  assign u_saturation_slot = recip_slot;

  // Round the weight ratio and normalize it

  logic [30:0]       ratio_product_4;
  logic [15:0]       ratio_4;
  logic [1:0]        lift_4;
  logic signed [6:0] exponent_4;

  assign ratio_product_4 = partial_4 * newton_4 + 31'h4000;

  always_comb begin
    ratio_4 = ratio_product_4[30:15];
    if (ratio_product_4[14:0] == '0) begin
      ratio_4[0] = 1'b0;
    end
  end

  // The ratio never falls below 0x1000, so a lift of two reaches bit 14
  always_comb begin
    if (ratio_4[14]) begin
      lift_4 = 2'd0;
    end else if (ratio_4[13]) begin
      lift_4 = 2'd1;
    end else begin
      lift_4 = 2'd2;
    end
  end

  assign exponent_4 = base_exponent_4 + $signed({5'd0, lift_4});

  // Send the outgoing weight to the next boundary
  always_ff @(posedge clk) begin
    if (valid_4) begin
      if (ratio_4 == '0 || exponent_4 > $signed(7'(WEIGHT_EXP_MAX))) begin
        next_weight_mantissa <= '0;
        next_weight_exponent <= '0;
      end else if (exponent_4 < 7'sd0) begin
        next_weight_mantissa <= WEIGHT_ONE;
        next_weight_exponent <= '0;
      end else begin
        next_weight_mantissa <= ratio_4 << lift_4;
        next_weight_exponent <= exponent_4[3:0];
      end
    end
  end

  // Check the cell loop

`ifndef SYNTHESIS
  // Arm the checks at the third edge in a row with the synchronized reset
  // low. The synchronizer's own random start can show it low at the first
  // two edges, before the reset pin has reached it, so only three lows in a
  // row prove a reset. Both flags start at fixed values for the same reason.
  logic checks_armed;
  logic [2:0] reset_history;

  initial begin
    checks_armed = 1'b0;
    reset_history = 3'b111;
  end

  always @(posedge clk) begin
    if (rst_n === 1'b0 && reset_history[1:0] === 2'b00) begin
      checks_armed <= 1'b1;
    end
  end

  // Hold the loop checks off for three cycles after a reset, because their
  // $past terms would look back across it
  always @(posedge clk) begin
    reset_history <= {reset_history[1:0], rst_n};
  end

  logic read_strobe;

  assign read_strobe = north_valid && pass_now == PASS_A;

  always_ff @(posedge clk) begin
    if (checks_armed === 1'b1 && rst_n === 1'b1 && north_valid) begin
      assert (!phase_q[0])
        else $error("boundary %0d: row on an odd phase", ROW + 1);
    end
  end

  assert property (@(posedge clk) disable iff (checks_armed !== 1'b1 || rst_n !== 1'b1 || reset_history !== 3'b111)
    $past(read_strobe, 3) |-> recip_write && recip_slot == $past(slot_now, 3))
    else $error("boundary %0d: 1/u not written back within 4 cycles", ROW + 1);

  assert property (@(posedge clk) disable iff (checks_armed !== 1'b1 || rst_n !== 1'b1 || reset_history !== 3'b111)
    read_strobe |-> !($past(read_strobe, 1) && $past(slot_now, 1) == slot_now)
                 && !($past(read_strobe, 2) && $past(slot_now, 2) == slot_now)
                 && !($past(read_strobe, 3) && $past(slot_now, 3) == slot_now))
    else $error("boundary %0d: slot %0d read before its write-back", ROW + 1, slot_now);
`endif

endmodule
