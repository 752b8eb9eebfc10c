// Output stream scoreboard

module evd_tb_sink (
  input  logic        clock,
  input  logic        hold_low,
  input  logic        discard,
  input  logic        active,
  input  logic        out_valid,
  input  logic        out_last,
  input  logic [63:0] out_data,
  output logic        out_ready
);

  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;
  localparam int MAX_STAMPS = 1024;

  typedef struct packed {
    logic [15:0] index;
    logic [7:0]  iterations;
    logic [7:0]  alternative;
    logic [31:0] accept_cycle;
  } expectation_t;

  evd_tb_vectors vectors ();

  expectation_t queue [$];
  int cycle = 0;
  int beat_number = 0;
  bit primary_match = 1'b1;
  bit alternative_match = 1'b1;
  bit reported = 1'b0;

  int ready_mode = READY_HIGH;
  int ready_percent = 100;

  int errors = 0;
  int checked = 0;
  int checked_since_reset = 0;
  int saturated_since_reset = 0;
  int iterations_low = 0;
  int iterations_high = 0;
  int stamps [0:MAX_STAMPS-1];

  logic       stalled = 1'b0;
  logic       held_last = 1'b0;
  logic [63:0] held_data = '0;

  initial begin
    out_ready = 1'b0;
    for (int n = 0; n < MAX_STAMPS; n++) begin
      stamps[n] = 0;
    end
  end

  function automatic string describe(logic [63:0] word, int number);
    string text;
    text = (number == 0) ? "eigenvalues" : $sformatf("eigenvector %0d", number);
    for (int j = 0; j < 4; j++) begin
      text = {text, $sformatf(" %6d", $signed(word[16*j +: 16]))};
    end
    return text;
  endfunction

  task automatic error(string message);
    errors++;
    $display("ERROR %t output: %s", $realtime, message);
  endtask

  // Compare one beat with the model
  task automatic take_beat();
    expectation_t head;
    logic [63:0] primary;
    logic [63:0] alternative;
    int solution;

    head = queue[0];
    solution = checked + 1;
    primary = vectors.beat(int'(head.iterations), int'(head.index), beat_number);
    alternative = vectors.beat(int'(head.alternative), int'(head.index), beat_number);
    if (out_data !== primary) begin
      primary_match = 1'b0;
    end
    if (head.alternative == 0 || out_data !== alternative) begin
      alternative_match = 1'b0;
    end

    if (!primary_match && !alternative_match && !reported) begin
      reported = 1'b1;
      error($sformatf("solution %0d (case %0d, accepted in cycle %0d) beat %0d of 5 differs from the model at %0d iterations",
                      solution, head.index, head.accept_cycle, beat_number + 1, head.iterations));
      $display("      got      0x%016h  %s", out_data, describe(out_data, beat_number));
      $display("      expected 0x%016h  %s", primary, describe(primary, beat_number));
      if (head.alternative != 0) begin
        $display("      or, at %0d iterations, 0x%016h", head.alternative, alternative);
      end
    end
    if (out_last !== (beat_number == 4)) begin
      error($sformatf("solution %0d beat %0d of 5 has out_last %b", solution, beat_number + 1, out_last));
    end

    if (beat_number < 4) begin
      beat_number++;
      return;
    end

    // Close the solution
    if (checked < MAX_STAMPS) begin
      stamps[checked] = cycle;
    end
    // Sum the counts that the solutions ran, both where either count matches
    if (primary_match && alternative_match) begin
      iterations_low += (head.iterations < head.alternative) ? int'(head.iterations) : int'(head.alternative);
      iterations_high += (head.iterations < head.alternative) ? int'(head.alternative) : int'(head.iterations);
    end else if (alternative_match) begin
      iterations_low += int'(head.alternative);
      iterations_high += int'(head.alternative);
    end else begin
      iterations_low += int'(head.iterations);
      iterations_high += int'(head.iterations);
    end

    if (primary_match) begin
      saturated_since_reset += int'(vectors.saturated(int'(head.iterations), int'(head.index)));
    end else if (alternative_match) begin
      saturated_since_reset += int'(vectors.saturated(int'(head.alternative), int'(head.index)));
      $display("%t output: solution %0d (case %0d) took the other allowed count, %0d iterations",
               $realtime, solution, head.index, head.alternative);
    end
    void'(queue.pop_front());
    checked++;
    checked_since_reset++;
    beat_number = 0;
    primary_match = 1'b1;
    alternative_match = 1'b1;
    reported = 1'b0;
  endtask

  // Check the stream at every edge
  always @(posedge clock) begin
    cycle <= cycle + 1;

    if (hold_low && out_valid !== 1'b0) begin
      error($sformatf("out_valid is %b while the core is in reset", out_valid));
    end

    if (active && !hold_low) begin
      if ($isunknown(out_valid) || (out_valid && $isunknown({out_last, out_data}))) begin
        error($sformatf("unknown output: out_valid %b out_last %b out_data %h", out_valid, out_last, out_data));
      end
      if (stalled && (out_valid !== 1'b1 || out_data !== held_data || out_last !== held_last)) begin
        error($sformatf("beat changed before it was taken: 0x%016h last %b became valid %b 0x%016h last %b",
                        held_data, held_last, out_valid, out_data, out_last));
      end
      if (out_valid === 1'b1 && queue.size() == 0) begin
        error($sformatf("out_valid high with no matrix outstanding, data 0x%016h", out_data));
      end else if (out_valid === 1'b1 && out_ready) begin
        take_beat();
      end
    end

    stalled <= active && !hold_low && !discard && out_valid === 1'b1 && !out_ready;
    held_data <= out_data;
    held_last <= out_last;

    if (discard) begin
      queue.delete();
      beat_number = 0;
      primary_match = 1'b1;
      alternative_match = 1'b1;
      reported = 1'b0;
      checked_since_reset = 0;
      saturated_since_reset = 0;
      iterations_low = 0;
      iterations_high = 0;
    end

    case (ready_mode)
      READY_HIGH: out_ready <= 1'b1;
      READY_LOW: out_ready <= 1'b0;
      default: out_ready <= ($urandom_range(99) < ready_percent);
    endcase
  end

  task automatic expect_solution(int index, int iterations, int alternative, int accept_cycle);
    expectation_t entry;
    entry.index = 16'(index);
    entry.iterations = 8'(iterations);
    entry.alternative = (alternative == iterations) ? 8'd0 : 8'(alternative);
    entry.accept_cycle = 32'(accept_cycle);
    queue.push_back(entry);
  endtask

  task automatic set_ready(int mode, int percent = 100);
    ready_mode = mode;
    ready_percent = percent;
  endtask

  function automatic int outstanding();
    return queue.size();
  endfunction

  function automatic bit mid_solution();
    return beat_number > 0;
  endfunction

  // Saturated solutions among those still queued, as a range
  function automatic int queued_saturated(bit highest);
    int total = 0;
    for (int n = 0; n < queue.size(); n++) begin
      bit first = vectors.saturated(int'(queue[n].iterations), int'(queue[n].index));
      bit second = (queue[n].alternative == 0) ? first
                 : vectors.saturated(int'(queue[n].alternative), int'(queue[n].index));
      total += highest ? int'(first || second) : int'(first && second);
    end
    return total;
  endfunction

endmodule
