// Output unit

module evd_obuf
  import evd_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // Reservation at admission
  output logic                obuf_room,
  output logic [TAG_BITS-1:0] obuf_tag,
  input  logic                obuf_reserve,

  // Finished solutions
  input  logic                fin_valid,
  input  logic [TAG_BITS-1:0] fin_tag,
  input  logic [2:0]          fin_index,
  input  logic [63:0]         fin_data,
  input  logic                fin_saturated,

  // Output stream
  output logic                out_valid,
  input  logic                out_ready,
  output logic                out_last,
  output logic [63:0]         out_data,

  // Status
  output logic                obuf_has_solution,
  output logic                solved_pulse,
  output logic                sat_pulse
);

  localparam int ENTRIES = 1 << TAG_BITS;
  localparam int QUEUE_DEPTH = 3;

  // Entries
  logic [TAG_BITS:0]     reserve_q;
  logic [TAG_BITS:0]     drain_q;
  logic [ENTRIES-1:0]    complete_q;
  logic [TAG_BITS:0]     stored_q;

  // Formatter
  logic [2:0][15:0]      eigen_q;
  logic [3:0][63:0]      rows_q;
  logic                  vector_busy_q;
  logic [1:0]            column_q;
  logic [TAG_BITS-1:0]   vector_tag_q;
  logic                  vector_saturated_q;

  // Buffer write
  logic                  write_valid_q;
  logic                  write_bank_q;
  logic [7:0]            write_address_q;
  logic [63:0]           write_data_q;
  logic                  write_final_q;
  logic [TAG_BITS-1:0]   write_tag_q;
  logic                  write_saturated_q;

  // Stream read
  logic [2:0]            read_beat_q;
  logic                  inflight_q;
  logic                  inflight_bank_q;
  logic                  inflight_last_q;
  logic [QUEUE_DEPTH-1:0][63:0] queue_data_q;
  logic [QUEUE_DEPTH-1:0]       queue_last_q;
  logic [1:0]                   queue_count_q;

  logic                  fin_eigen;
  logic                  fin_vector;
  logic [15:0]           fin_lane;
  logic                  write_load;
  logic [7:0]            write_address;
  logic [63:0]           write_data;
  logic                  write_final;
  logic [TAG_BITS-1:0]   write_tag;
  logic                  write_saturated;
  logic                  solution_done;
  logic [TAG_BITS-1:0]   read_entry;
  logic                  read_blocked;
  logic                  read_issue;
  logic                  read_entry_done;
  logic [7:0]            read_address;
  logic [63:0]           read_data;
  logic                  pop;
  logic                  solution_taken;
  logic [1:0]            push_slot;
  logic [QUEUE_DEPTH-1:0][63:0] queue_next_data;
  logic [QUEUE_DEPTH-1:0]       queue_next_last;

  // Banks
  logic        bank0_enable;
  logic        bank0_write;
  logic [7:0]  bank0_address;
  logic [63:0] bank0_read_data;
  logic        bank1_enable;
  logic        bank1_write;
  logic [7:0]  bank1_address;
  logic [63:0] bank1_read_data;

  // Eigenvalue (b - mu) / c from a diagonal element of B, with 1/c as
  // 1 + 2^-5 + 2^-10 + 2^-15 + 2^-20
  localparam logic [20:0] UNLOAD_SCALE = 21'd1082401;

  function automatic logic [15:0] eigenvalue(input logic signed [15:0] diagonal);
    logic signed [16:0] shifted;
    logic signed [38:0] product;
    logic signed [18:0] quotient;
    logic               round_up;
    shifted = 17'(diagonal) - 17'(MU);
    product = 39'(shifted) * $signed({1'b0, UNLOAD_SCALE});
    round_up = product[19] && (product[18:0] != '0 || product[20]);
    quotient = 19'(product[38:20]) + 19'(round_up);
    if (quotient > 19'sd32767) begin
      return 16'h7FFF;
    end
    if (quotient < -19'sd32768) begin
      return 16'h8000;
    end
    return quotient[15:0];
  endfunction

  // Q1.15 eigenvector element from V in Q2.14, saturated
  function automatic logic [15:0] vector_element(input logic signed [15:0] value);
    if (value[15] != value[14]) begin
      return value[15] ? 16'h8000 : 16'h7FFF;
    end
    return {value[14:0], 1'b0};
  endfunction

  // Column of V from its four rows
  function automatic logic [63:0] column(input logic [3:0][63:0] rows, input logic [1:0] index);
    logic [63:0] word;
    for (int row = 0; row < 4; row++) begin
      word[16*row +: 16] = vector_element(rows[row][16*index +: 16]);
    end
    return word;
  endfunction

  // Reserve entries in acceptance order
  assign obuf_room = (reserve_q - drain_q) != (TAG_BITS + 1)'(ENTRIES);
  assign obuf_tag = reserve_q[TAG_BITS-1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserve_q <= '0;
    end else if (obuf_reserve) begin
      reserve_q <= reserve_q + 1'b1;
    end
  end

  // Collect the eigenvalues and the rows of V
  assign fin_eigen = fin_valid & ~fin_index[2];
  assign fin_vector = fin_valid & fin_index[2];
  assign fin_lane = fin_data[16*fin_index[1:0] +: 16];

  // Gate: 2.1 power, u_obuf.rows_q 256 flops 0.286 mW
  // Both gates also open in reset, because the synchronous reset clears these registers.
  logic eigen_clk;
  logic rows_clk;

  evd_clock_gate u_eigen_gate (
    .clk(clk),
    .enable(fin_eigen | !rst_n),
    .test_enable(scan_en),
    .gated_clk(eigen_clk)
  );

  evd_clock_gate u_rows_gate (
    .clk(clk),
    .enable(fin_vector | !rst_n),
    .test_enable(scan_en),
    .gated_clk(rows_clk)
  );

  always_ff @(posedge eigen_clk) begin
    if (!rst_n) begin
      eigen_q <= '0;
    end else if (fin_eigen & (fin_index[1:0] != 2'd3)) begin
      eigen_q[fin_index[1:0]] <= eigenvalue(fin_lane);
    end
  end

  always_ff @(posedge rows_clk) begin
    if (!rst_n) begin
      rows_q <= '0;
    end else if (fin_vector) begin
      rows_q[fin_index[1:0]] <= fin_data;
    end
  end

  // Choose the next beat to write: the eigenvalues with the last diagonal word,
  // column 0 of V with its last row, then columns 1 to 3. The words of a solution
  // arrive in index order, so columns 1 to 3 are written before the next
  // solution's index 3 can arrive, and one write register serves both.
  always_comb begin
    write_load = 1'b0;
    write_address = {fin_tag[TAG_BITS-1:1], 3'd0};
    write_data = '0;
    write_final = 1'b0;
    write_tag = fin_tag;
    write_saturated = fin_saturated;
    if (fin_eigen & (fin_index[1:0] == 2'd3)) begin
      write_load = 1'b1;
      write_data = {eigenvalue(fin_lane), eigen_q[2], eigen_q[1], eigen_q[0]};
    end else if (fin_vector & (fin_index[1:0] == 2'd3)) begin
      write_load = 1'b1;
      write_address = {fin_tag[TAG_BITS-1:1], 3'd1};
      write_data = column({fin_data, rows_q[2], rows_q[1], rows_q[0]}, 2'd0);
    end else if (vector_busy_q) begin
      write_load = 1'b1;
      write_address = {vector_tag_q[TAG_BITS-1:1], 3'(column_q) + 3'd1};
      write_data = column(rows_q, column_q);
      write_final = column_q == 2'd3;
      write_tag = vector_tag_q;
      write_saturated = vector_saturated_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vector_busy_q <= 1'b0;
      column_q <= 2'd0;
      vector_tag_q <= '0;
      vector_saturated_q <= 1'b0;
    end else if (fin_vector & (fin_index[1:0] == 2'd3)) begin
      vector_busy_q <= 1'b1;
      column_q <= 2'd1;
      vector_tag_q <= fin_tag;
      vector_saturated_q <= fin_saturated;
    end else if (vector_busy_q) begin
      vector_busy_q <= column_q != 2'd3;
      column_q <= column_q + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid_q <= 1'b0;
      write_bank_q <= 1'b0;
      write_address_q <= '0;
      write_final_q <= 1'b0;
      write_tag_q <= '0;
      write_saturated_q <= 1'b0;
    end else begin
      write_valid_q <= write_load;
      write_bank_q <= write_tag[0];
      write_address_q <= write_address;
      write_final_q <= write_final;
      write_tag_q <= write_tag;
      write_saturated_q <= write_saturated;
    end
  end

  // Gate: 2.1 power, u_obuf.write_data_q 64 flops 0.079 mW
  // The banks take write_data_q only with write_valid_q, which follows write_load, so the
  // register keeps its last value between writes instead of loading zero.
  logic write_data_clk;

  evd_clock_gate u_write_data_gate (
    .clk(clk),
    .enable(write_load | !rst_n),
    .test_enable(scan_en),
    .gated_clk(write_data_clk)
  );

  always_ff @(posedge write_data_clk) begin
    if (!rst_n) begin
      write_data_q <= '0;
    end else begin
      write_data_q <= write_data;
    end
  end

  // Mark the entry complete with its last beat
  assign solution_done = write_valid_q & write_final_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      solved_pulse <= 1'b0;
      sat_pulse <= 1'b0;
    end else begin
      solved_pulse <= solution_done;
      sat_pulse <= solution_done & write_saturated_q;
    end
  end

  // Read the oldest entry beat by beat. A write to the same bank goes first.
  assign read_entry = drain_q[TAG_BITS-1:0];
  assign read_blocked = write_valid_q & (write_bank_q == read_entry[0]);
  assign read_issue = complete_q[read_entry] & ~read_blocked & ((3'(queue_count_q) + 3'(inflight_q)) < 3'(QUEUE_DEPTH));
  assign read_entry_done = read_issue & (read_beat_q == 3'd4);
  assign read_address = {read_entry[TAG_BITS-1:1], read_beat_q};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_q <= '0;
      read_beat_q <= 3'd0;
      inflight_q <= 1'b0;
      inflight_bank_q <= 1'b0;
      inflight_last_q <= 1'b0;
    end else begin
      inflight_q <= read_issue;
      inflight_bank_q <= read_entry[0];
      inflight_last_q <= read_beat_q == 3'd4;
      if (read_entry_done) begin
        drain_q <= drain_q + 1'b1;
        read_beat_q <= 3'd0;
      end else if (read_issue) begin
        read_beat_q <= read_beat_q + 3'd1;
      end
    end
  end

  // Gate: 2.1 power, u_obuf.complete_q 64 flops 0.078 mW
  // The gate opens on the last beat's count rather than on read_entry_done, which waits on
  // the 64-way select of complete_q and is too deep for the gate's enable.
  logic complete_clk;

  evd_clock_gate u_complete_gate (
    .clk(clk),
    .enable(solution_done | (read_beat_q == 3'd4) | !rst_n),
    .test_enable(scan_en),
    .gated_clk(complete_clk)
  );

  always_ff @(posedge complete_clk) begin
    if (!rst_n) begin
      complete_q <= '0;
    end else begin
      if (solution_done) begin
        complete_q[write_tag_q] <= 1'b1;
      end
      if (read_entry_done) begin
        complete_q[read_entry] <= 1'b0;
      end
    end
  end

  // Bank controls
  assign bank0_write = write_valid_q & ~write_bank_q;
  assign bank1_write = write_valid_q & write_bank_q;
  assign bank0_enable = bank0_write | (read_issue & ~read_entry[0]);
  assign bank1_enable = bank1_write | (read_issue & read_entry[0]);
  assign bank0_address = bank0_write ? write_address_q : read_address;
  assign bank1_address = bank1_write ? write_address_q : read_address;

  evd_sram_sp u_bank0 (
    .clk(clk),
    .scan_en(scan_en),
    .enable(bank0_enable),
    .write_enable(bank0_write),
    .address(bank0_address),
    .write_data(write_data_q),
    .read_data(bank0_read_data)
  );

  evd_sram_sp u_bank1 (
    .clk(clk),
    .scan_en(scan_en),
    .enable(bank1_enable),
    .write_enable(bank1_write),
    .address(bank1_address),
    .write_data(write_data_q),
    .read_data(bank1_read_data)
  );

  assign read_data = inflight_bank_q ? bank1_read_data : bank0_read_data;

  // Queue the beats behind the read latency, so a read can be issued every
  // cycle without looking at out_ready
  assign out_valid = (queue_count_q != 2'd0) & rst_n;
  assign out_data = queue_data_q[0];
  assign out_last = queue_last_q[0];
  assign pop = out_valid & out_ready;
  assign push_slot = queue_count_q - 2'(pop);

  always_comb begin
    queue_next_data = queue_data_q;
    queue_next_last = queue_last_q;
    if (pop) begin
      for (int slot = 0; slot < QUEUE_DEPTH - 1; slot++) begin
        queue_next_data[slot] = queue_data_q[slot + 1];
        queue_next_last[slot] = queue_last_q[slot + 1];
      end
    end
    if (inflight_q) begin
      queue_next_data[push_slot] = read_data;
      queue_next_last[push_slot] = inflight_last_q;
    end
  end

  // Gate: 2.1 power, u_obuf.queue_data_q 192 flops 0.234 mW
  // The gate opens while the queue holds a beat rather than on pop, because out_ready arrives
  // late from the port.
  logic queue_clk;

  evd_clock_gate u_queue_gate (
    .clk(clk),
    .enable((queue_count_q != 2'd0) | inflight_q | !rst_n),
    .test_enable(scan_en),
    .gated_clk(queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    if (!rst_n) begin
      queue_data_q <= '0;
      queue_last_q <= '0;
    end else begin
      queue_data_q <= queue_next_data;
      queue_last_q <= queue_next_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count_q <= 2'd0;
    end else begin
      queue_count_q <= queue_count_q + 2'(inflight_q) - 2'(pop);
    end
  end

  // Count the solutions held
  assign solution_taken = pop & out_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stored_q <= '0;
    end else begin
      stored_q <= stored_q + (TAG_BITS + 1)'(solution_done) - (TAG_BITS + 1)'(solution_taken);
    end
  end

  assign obuf_has_solution = stored_q != '0;

endmodule
