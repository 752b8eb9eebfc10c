// Input buffer

module evd_ibuf (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Input stream
  input  logic        in_valid,
  output logic        in_ready,
  input  logic        in_last,
  input  logic [63:0] in_data,

  // Scheduler
  output logic        ibuf_avail,
  output logic [8:0]  ibuf_next_base,
  input  logic        ibuf_admit,
  input  logic        ibuf_rd_en,
  input  logic [8:0]  ibuf_rd_addr,
  output logic [63:0] ibuf_rd_data,
  input  logic        ibuf_release,

  // Status
  output logic        ibuf_has_matrix,
  output logic        drop_pulse
);

  localparam logic [6:0] BANK_MATRICES = 7'd64;

  // Write side
  logic       write_bank_q;
  logic [6:0] write_count_q;
  logic [1:0] row_q;
  logic       dropping_q;
  logic       full_q;

  // Read side
  logic [6:0] read_total_q;
  logic [6:0] read_next_q;
  logic [6:0] read_released_q;
  logic [6:0] ahead_q;
  logic       read_select_q;
  logic       read_head_q;
  logic [1:0] read_row_q;

  logic       accept;
  logic       store;
  logic       commit;
  logic       short_frame;
  logic       long_frame;
  logic       read_empty;
  logic       read_exhausted;
  logic       swap;
  logic       write_bank;
  logic [5:0] write_matrix;
  logic [7:0] write_address;
  logic [6:0] write_count_next;

  // Head rows: matrix 0 of each bank, and the first rows of the open frame
  logic [2:0]       frame_load;
  logic [2:0]       frame_clk;
  logic [2:0][63:0] frame_rows_q;
  logic [1:0][3:0]  head_copy_q;
  logic [1:0][3:0]  head_load;
  logic [1:0][3:0]  head_clk;
  logic [3:0][63:0] bank0_head_q;
  logic [3:0][63:0] bank1_head_q;
  logic [63:0]      head_data;

  // Banks
  logic        read_bank;
  logic        read_head;
  logic        bank0_enable;
  logic        bank0_write;
  logic [7:0]  bank0_address;
  logic [63:0] bank0_read_data;
  logic        bank1_enable;
  logic        bank1_write;
  logic [7:0]  bank1_address;
  logic [63:0] bank1_read_data;

  // Accept a row while the write bank has room
  assign in_ready = ~full_q & rst_n;
  assign accept = in_valid & in_ready;
  assign store = accept & ~dropping_q;

  // Check the framing
  assign commit = store & (row_q == 2'd3) & in_last;
  assign short_frame = store & (row_q != 2'd3) & in_last;
  assign long_frame = store & (row_q == 2'd3) & ~in_last;

  // Swap banks as soon as the read bank is empty and the write bank holds a
  // whole matrix, also inside a frame. The open frame then continues as
  // matrix 0 of the new write bank, whose first rows come from the frame
  // registers, and a row taken in the same cycle goes there too.
  assign read_empty = read_released_q == read_total_q;
  assign read_exhausted = read_next_q == read_total_q;
  assign swap = read_empty & (write_count_q != 7'd0);
  assign write_bank = write_bank_q ^ swap;
  assign write_matrix = swap ? 6'd0 : write_count_q[5:0];
  assign write_address = {write_matrix, row_q};

  always_comb begin
    if (swap) begin
      write_count_next = 7'(commit);
    end else begin
      write_count_next = write_count_q + 7'(commit);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_bank_q <= 1'b0;
      write_count_q <= 7'd0;
      full_q <= 1'b0;
      row_q <= 2'd0;
      dropping_q <= 1'b0;
      drop_pulse <= 1'b0;
    end else begin
      write_bank_q <= write_bank;
      write_count_q <= write_count_next;
      full_q <= write_count_next == BANK_MATRICES;
      drop_pulse <= short_frame | long_frame;

      // Count rows from the last in_last
      if (store) begin
        row_q <= in_last ? 2'd0 : row_q + 2'd1;
      end

      // Discard a long frame up to its in_last
      if (long_frame) begin
        dropping_q <= 1'b1;
      end else if (accept & in_last) begin
        dropping_q <= 1'b0;
      end
    end
  end

  // Keep rows 1 to 3 of every frame for a swap inside it
  always_comb begin
    for (int r = 0; r < 3; r++) begin
      frame_load[r] = store & (row_q == 2'(r));
    end
  end

  for (genvar r = 0; r < 3; r++) begin : g_frame
    evd_clock_gate u_gate (
      .clk(clk),
      .enable(frame_load[r]),
      .test_enable(scan_en),
      .gated_clk(frame_clk[r])
    );

    always_ff @(posedge frame_clk[r]) begin
      frame_rows_q[r] <= in_data;
    end
  end

  // Copy a row into the head of its bank one cycle after it was kept, for
  // matrix 0 of the write bank and at a swap for the rows already taken
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_copy_q <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        for (int r = 0; r < 3; r++) begin
          head_copy_q[b][r] <= (write_bank == 1'(b)) &
                               ((frame_load[r] & (write_matrix == 6'd0)) |
                                (swap & ~dropping_q & (row_q > 2'(r))));
        end
        head_copy_q[b][3] <= 1'b0;
      end
    end
  end

  // Row 4 of matrix 0 goes to its head directly
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      for (int r = 0; r < 3; r++) begin
        head_load[b][r] = head_copy_q[b][r];
      end
      head_load[b][3] = store & (row_q == 2'd3) & (write_matrix == 6'd0) & (write_bank == 1'(b));
    end
  end

  for (genvar r = 0; r < 4; r++) begin : g_head
    evd_clock_gate u_bank0_gate (
      .clk(clk),
      .enable(head_load[0][r]),
      .test_enable(scan_en),
      .gated_clk(head_clk[0][r])
    );

    evd_clock_gate u_bank1_gate (
      .clk(clk),
      .enable(head_load[1][r]),
      .test_enable(scan_en),
      .gated_clk(head_clk[1][r])
    );

    if (r < 3) begin : g_copy
      always_ff @(posedge head_clk[0][r]) begin
        bank0_head_q[r] <= frame_rows_q[r];
      end

      always_ff @(posedge head_clk[1][r]) begin
        bank1_head_q[r] <= frame_rows_q[r];
      end
    end else begin : g_last
      always_ff @(posedge head_clk[0][r]) begin
        bank0_head_q[r] <= in_data;
      end

      always_ff @(posedge head_clk[1][r]) begin
        bank1_head_q[r] <= in_data;
      end
    end
  end

  // Track matrices in the read bank. Once the read bank has none left to
  // admit, admission takes the whole matrices of the write bank (ahead_q of
  // them so far), which count into the read bank at the swap.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_total_q <= 7'd0;
      read_next_q <= 7'd0;
      read_released_q <= 7'd0;
      ahead_q <= 7'd0;
    end else if (swap) begin
      read_total_q <= write_count_q;
      read_next_q <= ahead_q + 7'(ibuf_admit);
      read_released_q <= 7'd0;
      ahead_q <= 7'd0;
    end else begin
      read_next_q <= read_next_q + 7'(ibuf_admit & ~read_exhausted);
      ahead_q <= ahead_q + 7'(ibuf_admit & read_exhausted);
      read_released_q <= read_released_q + 7'(ibuf_release);
    end
  end

  assign ibuf_avail = ~read_exhausted | (ahead_q != write_count_q);
  assign ibuf_next_base = read_exhausted ? {write_bank_q, ahead_q[5:0], 2'b00}
                                         : {~write_bank_q, read_next_q[5:0], 2'b00};
  assign ibuf_has_matrix = (write_count_q != 7'd0) | ~read_empty;

  // Steer the stream to the write bank and the scheduler to the bank it names.
  // Matrix 0 of a bank is read from its head rows, never from the memory.
  assign read_bank = ibuf_rd_addr[8];
  assign read_head = ibuf_rd_addr[7:2] == 6'd0;
  assign bank0_write = store & ~write_bank & (write_matrix != 6'd0);
  assign bank1_write = store & write_bank & (write_matrix != 6'd0);
  assign bank0_enable = write_bank ? (ibuf_rd_en & ~read_head & ~read_bank) : bank0_write;
  assign bank1_enable = write_bank ? bank1_write : (ibuf_rd_en & ~read_head & read_bank);
  assign bank0_address = write_bank ? ibuf_rd_addr[7:0] : write_address;
  assign bank1_address = write_bank ? write_address : ibuf_rd_addr[7:0];

  evd_sram_sp u_bank0 (
    .clk(clk),
    .scan_en(scan_en),
    .enable(bank0_enable),
    .write_enable(bank0_write),
    .address(bank0_address),
    .write_data(in_data),
    .read_data(bank0_read_data)
  );

  evd_sram_sp u_bank1 (
    .clk(clk),
    .scan_en(scan_en),
    .enable(bank1_enable),
    .write_enable(bank1_write),
    .address(bank1_address),
    .write_data(in_data),
    .read_data(bank1_read_data)
  );

  // Return read data from the bank or head that was read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_select_q <= 1'b0;
      read_head_q <= 1'b0;
      read_row_q <= 2'd0;
    end else if (ibuf_rd_en) begin
      read_select_q <= read_bank;
      read_head_q <= read_head;
      read_row_q <= ibuf_rd_addr[1:0];
    end
  end

  assign head_data = read_select_q ? bank1_head_q[read_row_q] : bank0_head_q[read_row_q];
  assign ibuf_rd_data = read_head_q ? head_data
                      : read_select_q ? bank1_read_data : bank0_read_data;

`ifndef SYNTHESIS
  // Checks

  // Arm the checks as the scheduler does, so that a random start state is
  // not reported before the reset has reached the buffer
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
      if (ibuf_rd_en && !read_head) begin
        assert (read_bank != write_bank)
          else $error("input buffer read of matrix %0d in the bank being written", ibuf_rd_addr[7:2]);
      end
      if (ibuf_rd_en) begin
        assert (read_bank != write_bank || read_exhausted || swap)
          else $error("head of the bank being written read while the read bank has matrices to admit");
      end
      assert (!(swap && ibuf_release))
        else $error("matrix released in the cycle of a bank swap");
      assert (ahead_q <= write_count_q)
        else $error("%0d matrices admitted ahead of %0d in the write bank", ahead_q, write_count_q);
    end
  end
`endif

endmodule
