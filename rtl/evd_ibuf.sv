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
  output logic [7:0]  ibuf_next_base,
  input  logic        ibuf_admit,
  input  logic        ibuf_rd_en,
  input  logic [7:0]  ibuf_rd_addr,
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
  logic       read_select_q;

  logic       accept;
  logic       store;
  logic       commit;
  logic       short_frame;
  logic       long_frame;
  logic       read_empty;
  logic       swap;
  logic       write_bank;
  logic [5:0] write_matrix;
  logic [7:0] write_address;
  logic [6:0] write_count_next;

  // Banks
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

  // Swap banks at a matrix boundary once the read bank is empty. A row taken
  // in the same cycle goes to word 0 of the new write bank.
  assign read_empty = read_released_q == read_total_q;
  assign swap = read_empty & (write_count_q != 7'd0) & (row_q == 2'd0) & ~dropping_q;
  assign write_bank = write_bank_q ^ swap;
  assign write_matrix = swap ? 6'd0 : write_count_q[5:0];
  assign write_address = {write_matrix, row_q};

  always_comb begin
    write_count_next = write_count_q;
    if (swap) begin
      write_count_next = 7'd0;
    end else if (commit) begin
      write_count_next = write_count_q + 7'd1;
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

  // Track matrices in the read bank
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_total_q <= 7'd0;
      read_next_q <= 7'd0;
      read_released_q <= 7'd0;
    end else if (swap) begin
      read_total_q <= write_count_q;
      read_next_q <= 7'd0;
      read_released_q <= 7'd0;
    end else begin
      read_next_q <= read_next_q + 7'(ibuf_admit);
      read_released_q <= read_released_q + 7'(ibuf_release);
    end
  end

  assign ibuf_avail = read_next_q != read_total_q;
  assign ibuf_next_base = {read_next_q[5:0], 2'b00};
  assign ibuf_has_matrix = (write_count_q != 7'd0) | ~read_empty;

  // Steer the stream to the write bank and the scheduler to the other
  assign bank0_write = store & ~write_bank;
  assign bank1_write = store & write_bank;
  assign bank0_enable = write_bank ? ibuf_rd_en : store;
  assign bank1_enable = write_bank ? store : ibuf_rd_en;
  assign bank0_address = write_bank ? ibuf_rd_addr : write_address;
  assign bank1_address = write_bank ? write_address : ibuf_rd_addr;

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

  // Return read data from the bank that was read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_select_q <= 1'b0;
    end else if (ibuf_rd_en) begin
      read_select_q <= ~write_bank;
    end
  end

  assign ibuf_rd_data = read_select_q ? bank1_read_data : bank0_read_data;

endmodule
