// Scheduler and row skew

module evd_sched
  import evd_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  output logic [6:0]           phase,

  input  logic                 ibuf_avail,
  input  logic [8:0]           ibuf_next_base,
  output logic                 ibuf_admit,
  output logic                 ibuf_rd_en,
  output logic [8:0]           ibuf_rd_addr,
  input  logic [63:0]          ibuf_rd_data,
  output logic                 ibuf_release,

  input  logic                 obuf_room,
  input  logic [5:0]           obuf_tag,
  output logic                 obuf_reserve,

  input  logic [5:0]           iter_count,
  output logic [3:0]           slot_active,
  output logic                 array_busy,

  output logic                 rbuf_rd_en,
  output logic [5:0]           rbuf_rd_addr,
  input  logic [63:0]          rbuf_rd_data,
  output logic                 qbuf_rd_en,
  output logic [5:0]           qbuf_rd_addr,
  input  logic [63:0]          qbuf_rd_data,

  output logic [3:0]           slot_first,
  output logic [3:0]           slot_parity,
  output logic [3:0]           slot_last,
  output logic [3:0][5:0]      slot_tag,

  output logic [3:0][15:0]     col_data,
  output logic [3:0]           col_valid
);

  // Frame phase

  logic [6:0] phase_q;
  logic [6:0] next_phase;

  always_comb begin
    if (phase_q == 7'(FRAME_CYCLES - 1)) begin
      next_phase = '0;
    end else begin
      next_phase = phase_q + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_q <= '0;
    end else begin
      phase_q <= next_phase;
    end
  end

  assign phase = phase_q;

  // Slot table

  logic [3:0][5:0] slot_iteration;
  logic [3:0][5:0] slot_count;
  logic [3:0][6:0] slot_base;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_first[s] = slot_iteration[s] == '0;
      slot_parity[s] = slot_iteration[s][0];
      slot_last[s] = slot_iteration[s] + 6'd1 == slot_count[s];
    end
  end

  assign array_busy = |slot_active;

  // Admission points

  logic       admission_point;
  logic [1:0] admission_slot;
  logic       admission_free;
  logic       admit;

  always_comb begin
    admission_point = 1'b1;
    admission_slot = 2'd0;
    case (phase_q)
      7'd94: admission_slot = 2'd0;
      7'd95: admission_slot = 2'd1;
      7'd46: admission_slot = 2'd2;
      7'd47: admission_slot = 2'd3;
      default: admission_point = 1'b0;
    endcase
  end

  assign admission_free = !slot_active[admission_slot] || slot_last[admission_slot];
  assign admit = admission_point && admission_free && ibuf_avail && obuf_room;
  assign ibuf_admit = admit;
  assign obuf_reserve = admit;

  // Retire, advance or admit the slot at its admission point

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_active <= '0;
    end else if (admission_point) begin
      if (admit) begin
        slot_active[admission_slot] <= 1'b1;
      end else if (slot_last[admission_slot]) begin
        slot_active[admission_slot] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (admission_point) begin
      if (admit) begin
        slot_iteration[admission_slot] <= '0;
        slot_count[admission_slot] <= iter_count;
        slot_tag[admission_slot] <= obuf_tag;
        slot_base[admission_slot] <= ibuf_next_base[8:2];
      end else if (slot_active[admission_slot]) begin
        slot_iteration[admission_slot] <= slot_iteration[admission_slot] + 6'd1;
      end
    end
  end

  // Decode the row slot of the next cycle

  logic [2:0] read_window;
  logic [1:0] read_slot;
  logic [1:0] read_row;
  logic       read_pass_q;
  logic       read_pass_r;
  logic       read_wanted;
  logic       read_input;

  assign read_window = next_phase[6:4];
  assign read_slot = {read_window[0], next_phase[1]};
  assign read_row = next_phase[3:2];
  assign read_pass_q = read_window == 3'(WINDOW_G0_Q) || read_window == 3'(WINDOW_G1_Q);
  assign read_pass_r = read_window == 3'(WINDOW_G0_R) || read_window == 3'(WINDOW_G1_R);
  assign read_wanted = !next_phase[0] && slot_active[read_slot];
  assign read_input = slot_first[read_slot];

  // Issue buffer reads

  logic       request_valid;
  logic [1:0] request_row;
  logic       request_input;
  logic       request_feedback;
  logic       request_release;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ibuf_rd_en <= 1'b0;
      rbuf_rd_en <= 1'b0;
      qbuf_rd_en <= 1'b0;
      request_valid <= 1'b0;
    end else begin
      ibuf_rd_en <= read_wanted && !read_pass_r && read_input;
      rbuf_rd_en <= read_wanted && !read_pass_r && !read_input;
      qbuf_rd_en <= read_wanted && read_pass_r;
      request_valid <= read_wanted;
    end
  end

  always_ff @(posedge clk) begin
    ibuf_rd_addr <= {slot_base[read_slot], read_row};
    rbuf_rd_addr <= {2'b00, read_slot, read_row};
    qbuf_rd_addr <= {2'b00, read_slot, read_row};
    request_row <= read_row;
    request_input <= !read_pass_r && read_input;
    request_feedback <= !read_pass_r && !read_input;
    request_release <= read_pass_q && read_input && read_row == 2'd3;
  end

  // Follow the read to its data

  logic       return_valid;
  logic [1:0] return_row;
  logic       return_input;
  logic       return_feedback;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid <= 1'b0;
      ibuf_release <= 1'b0;
    end else begin
      return_valid <= request_valid;
      ibuf_release <= request_valid && request_release;
    end
  end

  always_ff @(posedge clk) begin
    return_row <= request_row;
    return_input <= request_input;
    return_feedback <= request_feedback;
  end

  // Select the source and convert input rows

  logic [63:0]      return_data;
  logic [3:0][15:0] entry_next;

  always_comb begin
    if (return_input) begin
      return_data = ibuf_rd_data;
    end else if (return_feedback) begin
      return_data = rbuf_rd_data;
    end else begin
      return_data = qbuf_rd_data;
    end
  end

  logic [3:0][15:0] element;
  logic [3:0][20:0] scaled;
  logic [3:0]       scaled_up;
  logic [3:0][16:0] converted;

  // Form round(31 a / 32) + mu on the diagonal, with ties to even
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      element[j] = return_data[16 * j +: 16];
      scaled[j] = (21'($signed(element[j])) <<< LOAD_SHIFT) - 21'($signed(element[j]));
      scaled_up[j] = scaled[j][LOAD_SHIFT-1] && (scaled[j][LOAD_SHIFT-2:0] != '0 || scaled[j][LOAD_SHIFT]);
      converted[j] = 17'($signed(scaled[j][20:LOAD_SHIFT])) + 17'(scaled_up[j]);
      if (return_row == 2'(j)) begin
        converted[j] = converted[j] + 17'(MU);
      end
      if (!return_input) begin
        entry_next[j] = element[j];
      end else if (converted[j][16:15] == 2'b01) begin
        entry_next[j] = 16'h7fff;
      end else if (converted[j][16:15] == 2'b10) begin
        entry_next[j] = 16'h8000;
      end else begin
        entry_next[j] = converted[j][15:0];
      end
    end
  end

  // Skew the row so that element j enters column j one cycle after element j-1

  logic [3:0][15:0] entry_data;
  logic             entry_valid;
  logic [15:0]      lane1_data;
  logic [1:0][15:0] lane2_data;
  logic [2:0][15:0] lane3_data;
  logic             lane1_valid;
  logic [1:0]       lane2_valid;
  logic [2:0]       lane3_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
      lane1_valid <= 1'b0;
      lane2_valid <= '0;
      lane3_valid <= '0;
    end else begin
      entry_valid <= return_valid;
      lane1_valid <= entry_valid;
      lane2_valid <= {lane2_valid[0], entry_valid};
      lane3_valid <= {lane3_valid[1:0], entry_valid};
    end
  end

  always_ff @(posedge clk) begin
    entry_data <= entry_next;
  end

  always_ff @(posedge clk) begin
    lane1_data <= entry_data[1];
    lane2_data <= {lane2_data[0], entry_data[2]};
    lane3_data <= {lane3_data[1:0], entry_data[3]};
  end

  assign col_data[0] = entry_data[0];
  assign col_data[1] = lane1_data;
  assign col_data[2] = lane2_data[1];
  assign col_data[3] = lane3_data[2];
  assign col_valid = {lane3_valid[2], lane2_valid[1], lane1_valid, entry_valid};

`ifndef SYNTHESIS
  // Checks

  // Arm the checks at the third edge in a row with the synchronized reset
  // low, because a random start of the synchronizer can show it low at the
  // first two edges, before the reset pin has reached it
  logic checks_armed;
  logic [1:0] reset_history;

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
    if (checks_armed === 1'b1 && rst_n === 1'b1) begin
      assert (phase_q < 7'(FRAME_CYCLES))
        else $error("frame phase %0d out of range", phase_q);
      assert (32'(ibuf_rd_en) + 32'(rbuf_rd_en) + 32'(qbuf_rd_en) <= 1)
        else $error("two buffer reads for one row slot");
      if (admit) begin
        assert (ibuf_next_base[1:0] == 2'b00)
          else $error("matrix base %0d not aligned to a row group", ibuf_next_base);
        assert (iter_count >= 6'(ITER_MIN) && iter_count <= 6'(ITER_MAX))
          else $error("iteration count %0d admitted", iter_count);
      end
    end
  end
`endif

endmodule
