// Input stream driver

module evd_tb_source (
  input  logic        clock,
  input  logic        discard,
  input  logic        in_ready,
  output logic        in_valid,
  output logic        in_last,
  output logic [63:0] in_data,
  output logic [15:0] tag,
  output logic [2:0]  row
);

  localparam logic [15:0] NO_CASE = 16'hFFFF;

  typedef struct packed {
    logic [63:0] data;
    logic        last;
    logic [15:0] tag;
    logic [2:0]  row;
    logic [7:0]  gap;
  } beat_t;

  evd_tb_vectors vectors ();

  beat_t queue [$];
  int waited = 0;
  int accepted_rows = 0;
  int idle_percent = 0;
  int last_accept_cycle = 0;
  int cycle = 0;

  initial begin
    in_valid = 1'b0;
    in_last = 1'b0;
    in_data = '0;
    tag = NO_CASE;
    row = '0;
  end

  // Present rows in order and hold each until taken
  always @(posedge clock) begin
    cycle <= cycle + 1;

    if (in_valid && in_ready) begin
      void'(queue.pop_front());
      accepted_rows <= accepted_rows + 1;
      last_accept_cycle <= cycle;
    end

    if (discard) begin
      queue.delete();
    end

    if (!(in_valid && !in_ready) || discard) begin
      if (queue.size() > 0 && waited >= int'(queue[0].gap)) begin
        in_valid <= 1'b1;
        in_data <= queue[0].data;
        in_last <= queue[0].last;
        tag <= queue[0].tag;
        row <= queue[0].row;
        waited <= 0;
      end else begin
        in_valid <= 1'b0;
        in_last <= 1'b0;
        in_data <= '0;
        tag <= NO_CASE;
        row <= '0;
        if (queue.size() > 0) begin
          waited <= waited + 1;
        end
      end
    end
  end

  // Draw the idle cycles before one row
  function automatic logic [7:0] draw_gap();
    if (idle_percent == 0) begin
      return 8'd0;
    end
    if ($urandom_range(99) >= idle_percent) begin
      return 8'd0;
    end
    return 8'($urandom_range(1, 3));
  endfunction

  task automatic set_idle(int percent);
    idle_percent = percent;
  endtask

  // Queue one matrix of the case table
  task automatic push_matrix(int index, int first_gap = 0);
    beat_t entry;
    for (int number = 0; number < 4; number++) begin
      entry.data = vectors.row(index, number);
      entry.last = (number == 3);
      entry.tag = 16'(index);
      entry.row = 3'(number);
      entry.gap = (number == 0 && first_gap > 0) ? 8'(first_gap) : draw_gap();
      queue.push_back(entry);
    end
  endtask

  // Queue rows first to last (0 to 3) of one matrix, with in_last on row 3
  task automatic push_rows(int index, int first, int last);
    beat_t entry;
    for (int number = first; number <= last; number++) begin
      entry.data = vectors.row(index, number);
      entry.last = (number == 3);
      entry.tag = 16'(index);
      entry.row = 3'(number);
      entry.gap = draw_gap();
      queue.push_back(entry);
    end
  endtask

  // Queue a frame with in_last only on row last_row (1 to rows, 0 for none)
  task automatic push_frame(int rows, int last_row);
    beat_t entry;
    for (int number = 0; number < rows; number++) begin
      entry.data = {$urandom, $urandom};
      entry.last = (number + 1 == last_row);
      entry.tag = NO_CASE;
      entry.row = 3'(number);
      entry.gap = draw_gap();
      queue.push_back(entry);
    end
  endtask

  function automatic bit idle();
    return queue.size() == 0 && !in_valid;
  endfunction

endmodule
