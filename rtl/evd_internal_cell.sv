// Array internal cell

module evd_internal_cell
  import evd_pkg::*;
#(
  parameter int ROW = 0,
  parameter int COLUMN = 1
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic [6:0]                  phase,

  input  logic                        north_valid,
  input  logic signed [15:0]          north_data,
  input  logic                        west_valid,
  input  logic signed [16:0]          west_rotation,
  input  logic signed [31:0]          west_k,
  input  logic signed [SUM_BITS-1:0]  west_sum,
  input  logic [3:0][15:0]            factor_mantissa,
  input  logic [3:0][3:0]             factor_exponent,

  output logic                        south_valid,
  output logic signed [15:0]          south_data,
  output logic                        east_valid,
  output logic signed [16:0]          east_rotation,
  output logic signed [31:0]          east_k,
  output logic signed [SUM_BITS-1:0]  east_sum,

  output logic                        sum_valid,
  output logic [1:0]                  sum_slot,

  output logic                        saturation_valid,
  output logic [1:0]                  saturation_slot,
  output logic                        u_saturation_valid,
  output logic [1:0]                  u_saturation_slot
);

  localparam int OFFSET = ENTRY_DELAY + BOUNDARY_SPACING * ROW + (COLUMN - ROW);
  localparam logic [6:0] LEAD = 7'(OFFSET - 1);

  function automatic logic [1:0] pass_of(input logic [2:0] window);
    case (window)
      3'(WINDOW_G0_A), 3'(WINDOW_G1_A): pass_of = PASS_A;
      3'(WINDOW_G0_Q), 3'(WINDOW_G1_Q): pass_of = PASS_Q;
      default: pass_of = PASS_R;
    endcase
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

  // A row takes the multiplier on an even phase and again on the odd one after it, and
  // both cycles decode to the same slot and pass
  assign slot_now = {phase_q[4], phase_q[1]};
  assign pass_now = pass_of(phase_q[6:4]);

  // Decode the next cycle

  logic [1:0] pass_next;
  logic [1:0] slot_next;
  logic       first_next;
  logic       zero_next;
  logic       first_a_next;
  logic       first_q_next;
  logic       first_r_next;
  logic       second_a_next;
  logic       second_q_next;

  assign pass_next = pass_of(phase_next[6:4]);
  assign slot_next = {phase_next[4], phase_next[1]};
  assign first_next = !phase_next[0];
  assign zero_next = pass_next == PASS_A && phase_next[3:2] == 2'd0;
  assign first_a_next = first_next && pass_next == PASS_A;
  assign first_q_next = first_next && pass_next == PASS_Q;
  assign first_r_next = first_next && pass_next == PASS_R;
  assign second_a_next = !first_next && pass_next == PASS_A;
  assign second_q_next = !first_next && pass_next == PASS_Q;

  logic       first_r_q;
  logic       second_a_q;
  logic       second_q_q;

  always_ff @(posedge clk) begin
    first_r_q <= first_r_next;
    second_a_q <= second_a_next;
    second_q_q <= second_q_next;
  end

  // Give each byte of each operand mux its own copy of the selects to keep the fanout low

  logic [3:0][3:0] multiplicand_select_q;
  logic [2:0][2:0] multiplier_select_q;
  logic [7:0][4:0] addend_select_q;
  logic [6:0]      subtract_q;

  always_ff @(posedge clk) begin
    for (int copy = 0; copy < 4; copy++) begin
      multiplicand_select_q[copy] <= {!first_next, first_r_next, first_q_next, first_a_next};
    end
    for (int copy = 0; copy < 3; copy++) begin
      multiplier_select_q[copy] <= {second_q_next, second_a_next, first_next};
    end
    for (int copy = 0; copy < 8; copy++) begin
      addend_select_q[copy] <= {second_q_next, second_a_next, first_r_next, first_q_next, first_a_next};
    end
    for (int copy = 0; copy < 7; copy++) begin
      subtract_q[copy] <= first_a_next || second_q_next;
    end
  end

  // Hold the slot state behind the group clock gates

  logic [1:0]  state_enable;
  logic [1:0]  state_clk;
  logic [U_BITS-1:0] u_state [SLOTS];
  logic        held_valid;
  logic        u_write;
  logic signed [15:0] result;
  logic signed [U_BITS-1:0] u_result;

  assign u_write = held_valid && second_a_q;

  for (genvar group = 0; group < 2; group++) begin : g_group
    assign state_enable[group] = u_write && slot_now[1] == 1'(group);

    evd_clock_gate u_state_gate (
      .clk(clk),
      .enable(state_enable[group]),
      .test_enable(scan_en),
      .gated_clk(state_clk[group])
    );
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic [U_BITS-1:0] u_value;

    always_ff @(posedge state_clk[s / 2]) begin
      if (u_write && slot_now == 2'(s)) begin
        u_value <= u_result;
      end
    end

    assign u_state[s] = u_value;
  end

  // Read the slot one cycle ahead, since its last write-back was two cycles earlier
  logic signed [U_BITS-1:0] u_read_q;

  always_ff @(posedge clk) begin
    if (first_next) begin
      u_read_q <= zero_next ? '0 : u_state[slot_next];
    end
  end

  // Load the next row's factor, shifted by its exponent

  logic signed [31:0] factor_q;

  always_ff @(posedge clk) begin
    if (first_next && pass_next == PASS_Q) begin
      factor_q <= $signed({16'd0, factor_mantissa[slot_next]}) <<< factor_exponent[slot_next];
    end
  end

  // Select the operands

  logic               row_valid;
  logic signed [15:0] held_data;
  logic signed [15:0] first_result_q;
  logic               down_valid;
  logic signed [15:0] down_data;
  logic signed [31:0] multiplicand;
  logic signed [U_BITS-1:0] multiplier;
  logic signed [56:0] addend;

  assign row_valid = north_valid && west_valid;

  logic signed [31:0] north_wide;
  logic signed [31:0] rotation_wide;
  logic signed [23:0] held_wide;
  logic signed [23:0] result_wide;
  logic signed [56:0] north_addend;
  logic signed [56:0] sum_addend;
  logic signed [56:0] u_addend;
  logic signed [56:0] held_addend;

  assign north_wide = 32'(north_data);
  assign rotation_wide = 32'(east_rotation);
  assign held_wide = {held_data, 8'd0};
  assign result_wide = {first_result_q, 8'd0};
  assign north_addend = {34'(north_data), 23'h400000};
  assign sum_addend = 57'(west_sum);
  assign u_addend = {42'(u_read_q), 15'h4000};
  assign held_addend = {34'(held_data), 23'h400000};

  // The selects are exclusive, so each operand is a plain and-or
  always_comb begin
    for (int b = 0; b < 32; b++) begin
      multiplicand[b] = (multiplicand_select_q[b / 8][0] & west_k[b])
                      | (multiplicand_select_q[b / 8][1] & factor_q[b])
                      | (multiplicand_select_q[b / 8][2] & north_wide[b])
                      | (multiplicand_select_q[b / 8][3] & rotation_wide[b]);
    end
    for (int b = 0; b < U_BITS; b++) begin
      multiplier[b] = (multiplier_select_q[b / 8][0] & u_read_q[b])
                    | (multiplier_select_q[b / 8][1] & held_wide[b])
                    | (multiplier_select_q[b / 8][2] & result_wide[b]);
    end
    for (int b = 0; b < 57; b++) begin
      addend[b] = (addend_select_q[b / 8][0] & north_addend[b])
                | (addend_select_q[b / 8][1] & (b == 22))
                | (addend_select_q[b / 8][2] & sum_addend[b])
                | (addend_select_q[b / 8][3] & u_addend[b])
                | (addend_select_q[b / 8][4] & held_addend[b]);
    end
  end

  // Multiply and add in one sum in units of 2^-38, rounding with ties to even at bit 23
  // for Q1.15 results and at bit 15 for the Q1.23 state

  logic signed [31:0] signed_multiplicand;
  logic signed [56:0] total;
  logic signed [33:0] rounded;
  logic signed [41:0] u_rounded;

  // A subtraction adds (~m) u + u, which is -(m u)
  logic signed [56:0] correction;

  always_comb begin
    for (int b = 0; b < 32; b++) begin
      signed_multiplicand[b] = multiplicand[b] ^ subtract_q[b / 8];
    end
    correction = 57'(multiplier);
    for (int b = 0; b < 57; b++) begin
      correction[b] = correction[b] & subtract_q[4 + (b < 8 ? 0 : (b < 16 ? 1 : 2))];
    end
  end

  assign total = addend + signed_multiplicand * multiplier + correction;

  // Clear the last bit of a tie
  always_comb begin
    rounded = total[56:23];
    if (total[22:0] == '0) begin
      rounded[0] = 1'b0;
    end
    u_rounded = total[56:15];
    if (total[14:0] == '0) begin
      u_rounded[0] = 1'b0;
    end
  end

  // Saturate
  logic clamp;
  logic u_clamp;

  assign clamp = !(rounded[33:15] == '0 || rounded[33:15] == '1);
  assign u_clamp = !(u_rounded[41:23] == '0 || u_rounded[41:23] == '1);

  always_comb begin
    if (!clamp) begin
      result = rounded[15:0];
    end else if (rounded[33]) begin
      result = 16'sh8000;
    end else begin
      result = 16'sh7fff;
    end
  end

  always_comb begin
    if (!u_clamp) begin
      u_result = u_rounded[23:0];
    end else if (u_rounded[41]) begin
      u_result = 24'sh800000;
    end else begin
      u_result = 24'sh7fffff;
    end
  end

  // Flag a saturated v', r, x' or u' from its clamp select, registered with the value (design review,
  // row 34). v' or r is held in first_result_q and x' in down_data, and both are reported in the cycle
  // after the row's second cycle. A u' is reported in the cycle after it is written to its slot.
  logic       result_clamp_q;
  logic       x_clamp_q;
  logic       result_written_q;
  logic       x_written_q;
  logic [1:0] result_slot_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_clamp_q <= 1'b0;
      x_clamp_q <= 1'b0;
    end else begin
      if (row_valid && !first_r_q) begin
        result_clamp_q <= clamp;
      end
      if (held_valid && second_q_q) begin
        x_clamp_q <= clamp;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_written_q <= 1'b0;
      x_written_q <= 1'b0;
      saturation_valid <= 1'b0;
      u_saturation_valid <= 1'b0;
    end else begin
      result_written_q <= held_valid && (second_a_q || second_q_q);
      x_written_q <= held_valid && second_q_q;
      saturation_valid <= result_written_q && (result_clamp_q || (x_written_q && x_clamp_q));
      u_saturation_valid <= u_write && u_clamp;
    end
  end

  always_ff @(posedge clk) begin
    result_slot_q <= slot_now;
    saturation_slot <= result_slot_q;
    u_saturation_slot <= slot_now;
  end

  // Keep the first result and pass the row east

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      east_valid <= 1'b0;
    end else begin
      held_valid <= row_valid;
      east_valid <= west_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (row_valid) begin
      held_data <= north_data;
      if (first_r_q) begin
        east_sum <= total[SUM_BITS-1:0];
      end else begin
        first_result_q <= result;
        east_rotation <= west_rotation;
        east_k <= west_k;
      end
    end
  end

  assign sum_valid = east_valid && pass_now == PASS_R;
  assign sum_slot = slot_now;

  // Send v', x' or q south

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      down_valid <= 1'b0;
      south_valid <= 1'b0;
    end else begin
      down_valid <= held_valid;
      south_valid <= down_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (held_valid) begin
      if (second_a_q) begin
        down_data <= first_result_q;
      end else if (second_q_q) begin
        down_data <= result;
      end else begin
        down_data <= held_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (down_valid) begin
      south_data <= down_data;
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

  assign read_strobe = row_valid && multiplicand_select_q[0][0];

  always_ff @(posedge clk) begin
    if (checks_armed === 1'b1 && rst_n === 1'b1) begin
      assert (north_valid == west_valid)
        else $error("cell %0d%0d: column and row valid disagree", ROW + 1, COLUMN + 1);
      assert (!north_valid || !phase_q[0])
        else $error("cell %0d%0d: row on an odd phase", ROW + 1, COLUMN + 1);
    end
  end

  assert property (@(posedge clk) disable iff (checks_armed !== 1'b1 || rst_n !== 1'b1 || reset_history !== 3'b111)
    read_strobe |=> (u_write && slot_now == $past(slot_now)))
    else $error("cell %0d%0d: u not written back in the cycle after its read", ROW + 1, COLUMN + 1);

  assert property (@(posedge clk) disable iff (checks_armed !== 1'b1 || rst_n !== 1'b1 || reset_history !== 3'b111)
    read_strobe |-> !($past(read_strobe, 1) && $past(slot_now, 1) == slot_now)
                 && !($past(read_strobe, 2) && $past(slot_now, 2) == slot_now)
                 && !($past(read_strobe, 3) && $past(slot_now, 3) == slot_now))
    else $error("cell %0d%0d: slot %0d read before its write-back", ROW + 1, COLUMN + 1, slot_now);
`endif

endmodule
