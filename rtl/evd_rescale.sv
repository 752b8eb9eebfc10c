// Deskew and rescale

module evd_rescale
  import evd_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic [6:0]            phase,

  input  logic [3:0]            slot_active,
  input  logic [3:0]            slot_first,
  input  logic [3:0]            slot_parity,
  input  logic [3:0]            slot_last,
  input  logic [3:0][5:0]       slot_tag,

  input  logic                  rbuf_rd_en,
  input  logic [5:0]            rbuf_rd_addr,
  output logic [63:0]           rbuf_rd_data,
  input  logic                  qbuf_rd_en,
  input  logic [5:0]            qbuf_rd_addr,
  output logic [63:0]           qbuf_rd_data,

  input  logic [3:0][15:0]      q_out,
  input  logic [3:0]            q_valid,
  input  logic [3:0][SUM_BITS-1:0] sum_out,
  input  logic [3:0]            sum_valid,
  input  logic [3:0][U_BITS-1:0] diag_out,
  input  logic [3:0]            diag_valid,
  input  logic [3:0]            array_saturation,

  output logic [3:0][3:0][15:0] factor_mantissa,
  output logic [3:0][3:0][3:0]  factor_exponent,
  output logic [3:0][3:0][23:0] q_factor_mantissa,

  output logic                  fin_valid,
  output logic [5:0]            fin_tag,
  output logic [2:0]            fin_index,
  output logic [63:0]           fin_data,
  output logic                  fin_saturated
);

  // Array and pipeline offsets, cycles after the buffer read of a row

  localparam int Q_DELAY = 3;
  localparam int Q_SPACING = 4;
  localparam int DIAG_DELAY = 4;
  localparam int DIAG_SPACING = 4;
  localparam int SUM_DELAY = 6;
  localparam int SUM_SPACING = 3;
  localparam int COLUMN_STAGES = 4;
  localparam int R_WRITE_DELAY = SUM_DELAY + 3 * SUM_SPACING + COLUMN_STAGES;

  // Phase of a row read that happened delay cycles ago
  function automatic logic [6:0] phase_back(input logic [6:0] now, input logic [6:0] delay);
    logic [7:0] difference;
    difference = {1'b0, now} - {1'b0, delay};
    if (difference[7]) begin
      difference = difference + 8'(FRAME_CYCLES);
    end
    return difference[6:0];
  endfunction

  // Feedback buffers

  logic        r_write_enable;
  logic [5:0]  r_write_address;
  logic [63:0] r_write_data;
  logic        q_write_enable;
  logic [5:0]  q_write_address;
  logic [63:0] q_write_data;
  logic        v_write_enable;
  logic [5:0]  v_write_address;
  logic [63:0] v_write_data;
  logic [63:0] v_write_mask;

  logic        own_r_enable;
  logic [5:0]  own_r_address;
  logic        own_q_enable;
  logic [5:0]  own_q_address;
  logic        own_v_enable;
  logic [5:0]  own_v_address;
  logic [63:0] v_read_data;

  evd_rf_1r1w u_rbuf (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (rbuf_rd_en | own_r_enable),
    .read_address  (rbuf_rd_en ? rbuf_rd_addr : own_r_address),
    .read_data     (rbuf_rd_data),
    .write_enable  (r_write_enable),
    .write_address (r_write_address),
    .write_data    (r_write_data),
    .write_mask    ({64{1'b1}})
  );

  evd_rf_1r1w u_qbuf (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (qbuf_rd_en | own_q_enable),
    .read_address  (qbuf_rd_en ? qbuf_rd_addr : own_q_address),
    .read_data     (qbuf_rd_data),
    .write_enable  (q_write_enable),
    .write_address (q_write_address),
    .write_data    (q_write_data),
    .write_mask    ({64{1'b1}})
  );

  evd_rf_1r1w u_vbuf (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (own_v_enable),
    .read_address  (own_v_address),
    .read_data     (v_read_data),
    .write_enable  (v_write_enable),
    .write_address (v_write_address),
    .write_data    (v_write_data),
    .write_mask    (v_write_mask)
  );

  // Pick the diagonal element of this cycle

  logic [3:0][6:0] diag_phase;
  logic            diag_any;
  logic [U_BITS-1:0] diag_value;
  logic [3:0]      diag_target;

  always_comb begin
    diag_any = |diag_valid;
    diag_value = diag_out[0];
    diag_target = '0;
    for (int m = 0; m < 4; m++) begin
      diag_phase[m] = phase_back(phase, 7'(DIAG_DELAY + DIAG_SPACING * m));
      if (diag_valid[m]) begin
        diag_value = diag_out[m];
        diag_target = {diag_phase[m][4], diag_phase[m][1], 2'(m)};
      end
    end
  end

  // Reciprocal square root and factor registers

  logic        root_valid;
  logic [15:0] root_mantissa;
  logic [3:0]  root_exponent;
  logic [22:0] root_normal;
  logic [3:0]  root_target;

  evd_rsqrt u_rsqrt (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .in_valid     (diag_any),
    .in_value     (diag_value),
    .in_target    (diag_target),
    .out_valid    (root_valid),
    .out_mantissa (root_mantissa),
    .out_exponent (root_exponent),
    .out_normal   (root_normal),
    .out_target   (root_target)
  );

  logic [3:0][3:0][15:0] factor_q_mantissa;
  logic [3:0][3:0][3:0]  factor_q_exponent;
  logic                  factor_clk;

  // Gate: 2.1 power, u_rescale.factor_q_mantissa 256 flops 0.288 mW
  evd_clock_gate u_factor_gate (
    .clk(clk),
    .enable(root_valid),
    .test_enable(scan_en),
    .gated_clk(factor_clk)
  );

  always_ff @(posedge factor_clk) begin
    if (root_valid) begin
      factor_q_mantissa[root_target[1:0]][root_target[3:2]] <= root_mantissa;
      factor_q_exponent[root_target[1:0]][root_target[3:2]] <= root_exponent;
    end
  end

  assign factor_mantissa = factor_q_mantissa;
  assign factor_exponent = factor_q_exponent;

  // Q-pass factor g = f (2 - u f^2), five stages behind f. With u = n 2^-2s for the
  // shifted value n and f = y 2^(s+1), u f^2 is n y^2 / 2^28 in Q1.23.

  logic [4:0]       g_valid;
  logic [4:0][3:0]  g_target;
  logic [3:0][15:0] g_mantissa;
  logic [4:0]       g_stage_clk;
  logic             g_shift_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      g_valid <= '0;
    end else begin
      g_valid <= {g_valid[3:0], root_valid};
    end
  end

  // Gate: 2.1 power, u_rescale.check_full, check_low, check_high and more, 259 flops 0.41 mW
  // Each stage loads only behind its valid and otherwise keeps its last value. Only the
  // q_factor_q write under g_valid[4] reads the end of the chain, so no used value changes.
  evd_clock_gate u_square_gate (
    .clk(clk),
    .enable(root_valid),
    .test_enable(scan_en),
    .gated_clk(g_stage_clk[0])
  );

  for (genvar stage = 1; stage < 5; stage++) begin : gen_g_stage
    evd_clock_gate u_stage_gate (
      .clk(clk),
      .enable(g_valid[stage - 1]),
      .test_enable(scan_en),
      .gated_clk(g_stage_clk[stage])
    );
  end

  // Gate: 2.1 power, u_rescale.g_mantissa 64 flops 0.098 mW
  // The shift registers run whenever valid data is anywhere in them, so their used entries
  // move exactly as on the free clock.
  evd_clock_gate u_g_shift_gate (
    .clk(clk),
    .enable(root_valid | (|g_valid[3:0])),
    .test_enable(scan_en),
    .gated_clk(g_shift_clk)
  );

  always_ff @(posedge g_shift_clk) begin
    g_target <= {g_target[3:0], root_target};
    g_mantissa <= {g_mantissa[2:0], root_mantissa};
  end

  // Square y
  logic [31:0] factor_square;
  logic [22:0] square_normal;

  always_ff @(posedge g_stage_clk[0]) begin
    factor_square <= root_mantissa * root_mantissa;
    square_normal <= root_normal;
  end

  // Multiply by n in two halves
  logic [42:0] check_low;
  logic [42:0] check_high;

  always_ff @(posedge g_stage_clk[1]) begin
    check_low <= square_normal[11:0] * factor_square;
    check_high <= square_normal[22:12] * factor_square;
  end

  logic [54:0] check_full;

  always_ff @(posedge g_stage_clk[2]) begin
    check_full <= 55'(check_low) + (55'(check_high) << 12);
  end

  // Round u f^2 to Q1.23 and subtract it from 2
  logic [26:0] check_rounded;
  logic        check_up;
  logic [25:0] correction;

  assign check_up = check_full[27] && (check_full[26:0] != '0 || check_full[28]);
  assign check_rounded = check_full[54:28] + 27'(check_up);

  always_ff @(posedge g_stage_clk[3]) begin
    correction <= 26'(27'd1 << 24) - 26'(check_rounded);
  end

  // Multiply by y and round to Q1.23
  logic [41:0] corrected_full;
  logic        corrected_up;
  logic [23:0] corrected;

  always_ff @(posedge g_stage_clk[4]) begin
    corrected_full <= g_mantissa[3] * correction;
  end

  assign corrected_up = corrected_full[14] && (corrected_full[13:0] != '0 || corrected_full[15]);
  assign corrected = 24'(corrected_full[41:15]) + 24'(corrected_up);

  logic [3:0][3:0][23:0] q_factor_q;
  logic                  q_factor_clk;

  // Gate: 2.1 power, u_rescale.q_factor_q 384 flops 0.431 mW
  evd_clock_gate u_q_factor_gate (
    .clk(clk),
    .enable(g_valid[4]),
    .test_enable(scan_en),
    .gated_clk(q_factor_clk)
  );

  always_ff @(posedge q_factor_clk) begin
    if (g_valid[4]) begin
      q_factor_q[g_target[4][1:0]][g_target[4][3:2]] <= corrected;
    end
  end

  assign q_factor_mantissa = q_factor_q;

  // Collect each column of Q over the four rows of a slot

  logic [3:0][1:0][2:0][15:0] q_hold;
  logic [3:0][6:0]            q_phase;
  logic [3:0][1:0]            q_slot;
  logic [3:0][1:0]            q_row;

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      q_phase[m] = phase_back(phase, 7'(Q_DELAY + Q_SPACING * m));
      q_slot[m] = {q_phase[m][4], q_phase[m][1]};
      q_row[m] = q_phase[m][3:2];
    end
  end

  // Gate: 2.1 power, u_rescale.q_hold 384 flops 0.437 mW
  // The gate opens on any q_valid, because the row decode behind each load is too deep for
  // the gate's enable. The same gate clocks the Q buffer's write register.
  logic q_clk;

  evd_clock_gate u_q_gate (
    .clk(clk),
    .enable(|q_valid),
    .test_enable(scan_en),
    .gated_clk(q_clk)
  );

  always_ff @(posedge q_clk) begin
    for (int m = 0; m < 4; m++) begin
      if (q_valid[m] && q_row[m] != 2'd3) begin
        q_hold[m][q_slot[m][0]][q_row[m]] <= q_out[m];
      end
    end
  end

  // Write a column of Q once its last row arrives

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      q_write_enable <= 1'b0;
    end else begin
      q_write_enable <= 1'b0;
      for (int m = 0; m < 4; m++) begin
        if (q_valid[m] && q_row[m] == 2'd3) begin
          q_write_enable <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge q_clk) begin
    for (int m = 0; m < 4; m++) begin
      if (q_valid[m] && q_row[m] == 2'd3) begin
        q_write_address <= {2'b00, q_slot[m], 2'(m)};
        q_write_data <= {q_out[m], q_hold[m][q_slot[m][0]][2], q_hold[m][q_slot[m][0]][1],
                         q_hold[m][q_slot[m][0]][0]};
      end
    end
  end

  // Column multipliers

  logic [3:0]       column_valid;
  logic [3:0][15:0] column_value;
  logic [3:0]       column_saturated;
  logic [3:0][6:0]  sum_phase;

  for (genvar m = 0; m < 4; m++) begin : gen_column
    logic [1:0] slot;

    assign sum_phase[m] = phase_back(phase, 7'(SUM_DELAY + SUM_SPACING * m));
    assign slot = {sum_phase[m][4], sum_phase[m][1]};

    evd_column_multiplier u_column (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .in_valid      (sum_valid[m]),
      .in_sum        (sum_out[m]),
      .in_mantissa   (factor_q_mantissa[m][slot]),
      .in_exponent   (factor_q_exponent[m][slot]),
      .out_valid     (column_valid[m]),
      .out_value     (column_value[m]),
      .out_saturated (column_saturated[m])
    );
  end

  // Deskew the four lanes of a column

  logic [8:0][16:0] lane0_delay;
  logic [5:0][16:0] lane1_delay;
  logic [2:0][16:0] lane2_delay;

  always_ff @(posedge clk) begin
    lane0_delay <= {lane0_delay[7:0], column_saturated[0], column_value[0]};
    lane1_delay <= {lane1_delay[4:0], column_saturated[1], column_value[1]};
    lane2_delay <= {lane2_delay[1:0], column_saturated[2], column_value[2]};
  end

  // Write row j of the next matrix as lane 3 of column j leaves its multiplier

  logic [6:0] r_read_phase;
  logic [1:0] r_write_slot;
  logic       r_write_saturated;

  assign r_read_phase = phase_back(phase, 7'(R_WRITE_DELAY));
  assign r_write_slot = {r_read_phase[4], r_read_phase[1]};
  assign r_write_enable = column_valid[3];
  assign r_write_address = {2'b00, r_write_slot, r_read_phase[3:2]};
  assign r_write_data = {column_value[3], lane2_delay[2][15:0], lane1_delay[5][15:0], lane0_delay[8][15:0]};
  assign r_write_saturated = column_saturated[3] | lane2_delay[2][16] | lane1_delay[5][16] | lane0_delay[8][16];

  // Hold the slot state for accumulation and read-out

  // Take the state two cycles before the group's accumulation window opens, because the
  // scheduler re-admits a slot while its last accumulation still runs.
  logic [3:0]      held_active;
  logic [3:0]      held_first;
  logic [3:0]      held_parity;
  logic [3:0]      held_last;
  logic [3:0][5:0] held_tag;
  logic [1:0]      hold_group;
  logic            hold_now;

  logic            held_clk;

  assign hold_now = phase == 7'(16 * WINDOW_G1_Q - 2) || phase == 7'(16 * WINDOW_G0_Q - 2);
  assign hold_group = phase == 7'(16 * WINDOW_G1_Q - 2) ? 2'b01 : 2'b10;

  // Gate: 2.1 power, u_rescale.held_tag 24 flops 0.027 mW
  evd_clock_gate u_held_gate (
    .clk(clk),
    .enable(hold_now | !rst_n),
    .test_enable(scan_en),
    .gated_clk(held_clk)
  );

  always_ff @(posedge held_clk) begin
    if (!rst_n) begin
      held_active <= '0;
    end else if (hold_now) begin
      for (int s = 0; s < 4; s++) begin
        if (hold_group[s / 2]) begin
          held_active[s] <= slot_active[s];
        end
      end
    end
  end

  always_ff @(posedge held_clk) begin
    if (hold_now) begin
      for (int s = 0; s < 4; s++) begin
        if (hold_group[s / 2]) begin
          held_first[s] <= slot_first[s];
          held_parity[s] <= slot_parity[s];
          held_last[s] <= slot_last[s];
          held_tag[s] <= slot_tag[s];
        end
      end
    end
  end

  // Decode the accumulation and read-out step of the next cycle

  logic [6:0] next_phase;
  logic [2:0] next_window;
  logic       accumulate_g0;
  logic       accumulate_g1;
  logic       accumulate;
  logic [1:0] accumulate_slot;
  logic       read_out_g0;
  logic       read_out_g1;
  logic       read_out;
  logic [1:0] read_out_slot;
  logic       read_out_wanted;
  logic       accumulate_wanted;

  assign next_phase = phase == 7'(FRAME_CYCLES - 1) ? 7'd0 : phase + 7'd1;
  assign next_window = next_phase[6:4];
  assign accumulate_g0 = next_window == 3'(WINDOW_G1_Q) || next_window == 3'(WINDOW_G0_A);
  assign accumulate_g1 = next_window == 3'(WINDOW_G0_Q) || next_window == 3'(WINDOW_G1_A);
  assign accumulate = accumulate_g0 || accumulate_g1;
  assign accumulate_slot = accumulate_g0 ? {1'b0, !next_window[0]} : {1'b1, next_window[0]};
  assign accumulate_wanted = accumulate && held_active[accumulate_slot];
  assign read_out_g0 = next_window == 3'(WINDOW_G1_R);
  assign read_out_g1 = next_window == 3'(WINDOW_G0_R);
  assign read_out = read_out_g0 || read_out_g1;
  assign read_out_slot = {read_out_g1, next_phase[3]};
  assign read_out_wanted = read_out && held_active[read_out_slot] && held_last[read_out_slot];

  // Issue own reads

  logic       accumulate_request;
  logic       request_first;
  logic [1:0] request_row;
  logic [6:0] request_tag;
  logic       read_out_request;
  logic       request_vector;
  logic [1:0] request_slot;
  logic [2:0] request_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      own_r_enable <= 1'b0;
      own_q_enable <= 1'b0;
      own_v_enable <= 1'b0;
      accumulate_request <= 1'b0;
      read_out_request <= 1'b0;
    end else begin
      own_r_enable <= read_out_wanted && !next_phase[2];
      own_q_enable <= accumulate_wanted;
      own_v_enable <= accumulate_wanted || (read_out_wanted && next_phase[2]);
      accumulate_request <= accumulate_wanted;
      read_out_request <= read_out_wanted;
    end
  end

  always_ff @(posedge clk) begin
    own_r_address <= {2'b00, read_out_slot, next_phase[1:0]};
    own_q_address <= {2'b00, accumulate_slot, next_phase[1:0]};
    if (accumulate) begin
      own_v_address <= {1'b0, accumulate_slot, held_parity[accumulate_slot], next_phase[3:2]};
    end else begin
      own_v_address <= {1'b0, read_out_slot, !held_parity[read_out_slot], next_phase[1:0]};
    end
    request_first <= held_first[accumulate_slot];
    request_row <= next_phase[3:2];
    request_tag <= {accumulate_slot, !held_parity[accumulate_slot], next_phase[3:0]};
    request_vector <= next_phase[2];
    request_slot <= read_out_slot;
    request_index <= next_phase[2:0];
  end

  // Follow own reads to their data

  logic       accumulate_return;
  logic       return_first;
  logic [1:0] return_row;
  logic [6:0] return_tag;
  logic       read_out_return;
  logic       return_vector;
  logic [1:0] return_slot;
  logic [2:0] return_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accumulate_return <= 1'b0;
      read_out_return <= 1'b0;
    end else begin
      accumulate_return <= accumulate_request;
      read_out_return <= read_out_request;
    end
  end

  always_ff @(posedge clk) begin
    return_first <= request_first;
    return_row <= request_row;
    return_tag <= request_tag;
    return_vector <= request_vector;
    return_slot <= request_slot;
    return_index <= request_index;
  end

  // Eigenvector accumulation

  logic        element_valid;
  logic [15:0] element_value;
  logic        element_saturated;
  logic [6:0]  element_tag;

  evd_vector_accumulator #(
    .TAG_BITS (7)
  ) u_accumulator (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (accumulate_return),
    .in_first      (return_first),
    .in_row        (return_row),
    .in_vector     (v_read_data),
    .in_column     (qbuf_rd_data),
    .in_tag        (return_tag),
    .out_valid     (element_valid),
    .out_value     (element_value),
    .out_saturated (element_saturated),
    .out_tag       (element_tag)
  );

  // Write element (i, j) into lane j of row i of the other half

  assign v_write_enable = element_valid;
  assign v_write_address = {1'b0, element_tag[6:2]};
  assign v_write_data = {4{element_value}};
  assign v_write_mask = {{16{element_tag[1:0] == 2'd3}}, {16{element_tag[1:0] == 2'd2}},
                         {16{element_tag[1:0] == 2'd1}}, {16{element_tag[1:0] == 2'd0}}};

  // Hold the array's saturations of each slot until the slot's admission point. A matrix
  // admitted there still has its predecessor's solution ahead of it in the read-out, so its
  // array saturations must not reach the solution flags before that read-out has ended.

  logic [3:0] admission_point;
  logic [3:0] array_saturated;

  assign admission_point = {phase == 7'd47, phase == 7'd46, phase == 7'd95, phase == 7'd94};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      array_saturated <= '0;
    end else begin
      array_saturated <= (array_saturated | array_saturation) & ~admission_point;
    end
  end

  // Saturation flags

  logic [3:0] saturated;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      saturated <= '0;
    end else begin
      if (read_out_return && return_index == 3'd7) begin
        saturated[return_slot] <= 1'b0;
      end
      if (r_write_enable && r_write_saturated) begin
        saturated[r_write_slot] <= 1'b1;
      end
      if (element_valid && element_saturated) begin
        saturated[element_tag[6:5]] <= 1'b1;
      end
      for (int s = 0; s < 4; s++) begin
        if (admission_point[s] && (array_saturated[s] || array_saturation[s])) begin
          saturated[s] <= 1'b1;
        end
      end
    end
  end

  // Send the solution

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fin_valid <= 1'b0;
    end else begin
      fin_valid <= read_out_return;
    end
  end

  logic fin_clk;

  // Gate: 2.1 power, u_rescale.fin_data 64 flops 0.104 mW
  // The output unit reads the fin fields only with fin_valid, and every output register that
  // takes them while fin_valid is low is read only behind write_valid_q, so they keep their
  // last value between read-out beats.
  evd_clock_gate u_fin_gate (
    .clk(clk),
    .enable(read_out_return),
    .test_enable(scan_en),
    .gated_clk(fin_clk)
  );

  always_ff @(posedge fin_clk) begin
    fin_tag <= held_tag[return_slot];
    fin_index <= return_index;
    fin_data <= return_vector ? v_read_data : rbuf_rd_data;
    fin_saturated <= saturated[return_slot];
  end

`ifndef SYNTHESIS
  // Checks

  logic            checks_armed;
  logic [1:0]      reset_history;
  logic [15:0]     r_fresh;
  logic [15:0]     q_fresh;
  logic [3:0]      step_open;
  logic [3:0][6:0] step_timer;
  logic [3:0]      step_start;
  logic [3:0]      step_end;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      logic [6:0] start_phase;
      start_phase = 7'(16 * (s < 2 ? WINDOW_G0_A : WINDOW_G1_A) + 2 * (s % 2));
      step_start[s] = slot_active[s] && phase == start_phase;
      step_end[s] = r_write_enable && r_write_address == 6'(4 * s + 3);
    end
  end

  // Arm the checks at the third edge in a row with the synchronized reset
  // low, because a random start of the synchronizer can show it low at the
  // first two edges, before the reset pin has reached it
  initial begin
    checks_armed = 1'b0;
    reset_history = 2'b11;
  end

  always @(posedge clk) begin
    reset_history <= {reset_history[0], rst_n};
    if (rst_n === 1'b0 && reset_history === 2'b00) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_fresh <= '0;
      q_fresh <= '0;
      step_open <= '0;
    end else if (checks_armed === 1'b1 && rst_n === 1'b1) begin
      // Check port sharing and the array's offsets
      assert (!(rbuf_rd_en && own_r_enable))
        else $error("R buffer read by the scheduler and the read-out in one cycle");
      assert (!(qbuf_rd_en && own_q_enable))
        else $error("Q buffer read by the scheduler and the accumulation in one cycle");
      assert ($countones(diag_valid) <= 1)
        else $error("two diagonal elements in one cycle");
      for (int m = 0; m < 4; m++) begin
        if (diag_valid[m]) begin
          assert (!diag_phase[m][0] && diag_phase[m][3:2] == 2'd3
                  && (diag_phase[m][6:4] == 3'(WINDOW_G0_A) || diag_phase[m][6:4] == 3'(WINDOW_G1_A)))
            else $error("diagonal %0d outside the last row of an A pass", m);
        end
        if (q_valid[m]) begin
          assert (!q_phase[m][0] && (q_phase[m][6:4] == 3'(WINDOW_G0_Q) || q_phase[m][6:4] == 3'(WINDOW_G1_Q)))
            else $error("Q element %0d outside a Q pass", m);
        end
        if (sum_valid[m]) begin
          assert (!sum_phase[m][0] && (sum_phase[m][6:4] == 3'(WINDOW_G0_R) || sum_phase[m][6:4] == 3'(WINDOW_G1_R)))
            else $error("row sum %0d outside an R pass", m);
        end
      end
      for (int m = 0; m < 4; m++) begin
        logic [6:0] column_phase;
        column_phase = phase_back(phase, 7'(SUM_DELAY + SUM_SPACING * m + COLUMN_STAGES));
        if (column_valid[m]) begin
          assert (!column_phase[0] && (column_phase[6:4] == 3'(WINDOW_G0_R) || column_phase[6:4] == 3'(WINDOW_G1_R)))
            else $error("column multiplier %0d result out of step with its R pass, read phase %0d", m, column_phase);
        end
      end
      if (r_write_enable) begin
        assert (!r_read_phase[0] && (r_read_phase[6:4] == 3'(WINDOW_G0_R) || r_read_phase[6:4] == 3'(WINDOW_G1_R)))
          else $error("R buffer write outside an R pass");
      end

      // Check that row j is written before the next A pass reads it
      if (rbuf_rd_en && (phase[6:4] == 3'(WINDOW_G0_A) || phase[6:4] == 3'(WINDOW_G1_A))) begin
        assert (r_fresh[rbuf_rd_addr[3:0]])
          else $error("A pass reads R buffer word %0d before its R pass wrote it", rbuf_rd_addr);
      end
      if (rbuf_rd_en && (phase[6:4] == 3'(WINDOW_G0_Q) || phase[6:4] == 3'(WINDOW_G1_Q))) begin
        r_fresh[rbuf_rd_addr[3:0]] <= 1'b0;
      end
      if (r_write_enable) begin
        r_fresh[r_write_address[3:0]] <= 1'b1;
      end

      // Check that column j of Q is written before the R pass reads it
      if (qbuf_rd_en) begin
        assert (q_fresh[qbuf_rd_addr[3:0]])
          else $error("R pass reads Q buffer word %0d before its Q pass wrote it", qbuf_rd_addr);
        q_fresh[qbuf_rd_addr[3:0]] <= 1'b0;
      end
      if (q_write_enable) begin
        q_fresh[q_write_address[3:0]] <= 1'b1;
      end

      // Check the step from the first A-pass read to the write of the last row
      for (int s = 0; s < 4; s++) begin
        if (step_end[s]) begin
          assert (step_open[s] && step_timer[s] < 7'(FRAME_CYCLES))
            else $error("slot %0d step took %0d cycles", s, step_timer[s] + 1);
          step_open[s] <= 1'b0;
        end
        if (step_start[s]) begin
          assert (!step_open[s] || step_end[s])
            else $error("slot %0d started its next A pass before its last R-pass row was written", s);
          step_open[s] <= 1'b1;
          step_timer[s] <= 7'd1;
        end else if (step_open[s]) begin
          step_timer[s] <= step_timer[s] + 7'd1;
        end
      end
    end
  end
`endif

endmodule
