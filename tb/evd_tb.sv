// EVD engine testbench

module evd_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real RING_PERIOD = 10.0;
  localparam real RING_OFFSET = 3.37;

  // Wait 16 ring cycles where the interface allows 12 for a crossing
  localparam int CROSSING = 16;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_ITER = 8'h01;
  localparam logic [7:0] ADDR_STATUS = 8'h02;
  localparam logic [7:0] ADDR_DROP = 8'h03;
  localparam logic [7:0] ADDR_SAT = 8'h04;
  localparam logic [7:0] ADDR_SOLVED = 8'h05;
  localparam logic [15:0] ID_VALUE = 16'h0E7D;

  localparam logic [15:0] STATUS_UP = 16'h0001;
  localparam logic [15:0] STATUS_ARRAY = 16'h0002;
  localparam logic [15:0] STATUS_INPUT = 16'h0004;
  localparam logic [15:0] STATUS_OUTPUT = 16'h0008;
  localparam logic [15:0] STATUS_SLOTS = 16'h00F0;

  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;
  localparam int MAX_ERRORS = 20;
  localparam int FOREVER = 32'h7FFF_FFFF;

  // clocks and resets
  real period_ns = 1.0;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #(RING_OFFSET);
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  // design ports
  logic        in_valid;
  logic        in_ready;
  logic        in_last;
  logic [63:0] in_data;
  logic        out_valid;
  logic        out_ready;
  logic        out_last;
  logic [63:0] out_data;
  logic        ring_in_valid;
  logic        ring_in_ready;
  logic [15:0] ring_in_data;
  logic        ring_out_valid;
  logic        ring_out_ready;
  logic [15:0] ring_out_data;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [16:0] scan_in = '0;
  logic [16:0] scan_out;

  evd dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .in_last        (in_last),
    .in_data        (in_data),
    .out_valid      (out_valid),
    .out_ready      (out_ready),
    .out_last       (out_last),
    .out_data       (out_data),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_ready  (ring_in_ready),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_ready (ring_out_ready),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // bench components
  logic        core_hold;
  logic        core_discard;
  logic        core_active;
  logic        ring_hold;
  logic        ring_discard;
  logic        ring_active;
  logic [15:0] in_tag;
  logic [2:0]  in_row;

  evd_tb_reset_window core_window (
    .clock    (clk),
    .reset_n  (rst_n),
    .bypass   (test_mode),
    .hold_low (core_hold),
    .discard  (core_discard),
    .active   (core_active)
  );

  evd_tb_reset_window ring_window (
    .clock    (ring_clk),
    .reset_n  (ring_rst_n),
    .bypass   (test_mode),
    .hold_low (ring_hold),
    .discard  (ring_discard),
    .active   (ring_active)
  );

  evd_tb_source source (
    .clock    (clk),
    .discard  (core_discard),
    .in_ready (in_ready),
    .in_valid (in_valid),
    .in_last  (in_last),
    .in_data  (in_data),
    .tag      (in_tag),
    .row      (in_row)
  );

  evd_tb_sink sink (
    .clock     (clk),
    .hold_low  (core_hold),
    .discard   (core_discard),
    .active    (core_active),
    .out_valid (out_valid),
    .out_last  (out_last),
    .out_data  (out_data),
    .out_ready (out_ready)
  );

  evd_tb_ring ring (
    .clock          (ring_clk),
    .hold_low       (ring_hold),
    .discard        (ring_discard),
    .active         (ring_active),
    .ring_in_valid  (ring_in_valid),
    .ring_in_ready  (ring_in_ready),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_ready (ring_out_ready),
    .ring_out_data  (ring_out_data)
  );

  evd_tb_vectors vectors ();

`ifdef FEEDBACK_READS
  // Count the feedback buffers' reads, which the ports cannot show. The
  // count binds a probe into every register-file macro, so only the extra
  // bench that defines FEEDBACK_READS builds it, and the design's bench
  // stays at the ports.
  evd_tb_reads reads (
    .clock    (clk),
    .hold_low (core_hold),
    .discard  (core_discard)
  );
`endif

  // run state
  string test_name = "workload";
  int cycle = 0;
  int watchdog = 0;
  int errors = 0;
  int iterations_now = 16;
  int iterations_old = 0;
  int old_until = 0;
  int old_budget = 0;
  int frame_rows = 0;
  bit frame_long = 1'b0;
  bit frame_good = 1'b1;
  logic [15:0] frame_tag = '0;
  bit background_done = 1'b1;
  int drops_expected = 0;
  int kept_since_reset = 0;

  task automatic note(string text);
    $display("%t %s: %s", $realtime, test_name, text);
  endtask

  task automatic error(string text);
    errors++;
    $display("ERROR %t bench: %s", $realtime, text);
  endtask

  function automatic int total_errors();
`ifdef FEEDBACK_READS
    return errors + sink.errors + ring.errors + reads.errors;
`else
    return errors + sink.errors + ring.errors;
`endif
  endfunction

  task automatic finish_run();
    int total;
`ifdef FEEDBACK_READS
    if (reads.checks == 0) begin
      error("the feedback reads were never compared");
    end
`endif
    total = total_errors();
    if (total == 0) begin
      note($sformatf("%0d solutions and %0d ring messages checked in %0d cycles",
                     sink.checked, ring.messages, cycle));
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, total);
      $fatal(1, "bench failed");
    end
    $finish;
  endtask

  // Stop on the watchdog or a pile of errors
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (watchdog > 0 && cycle >= watchdog) begin
      error($sformatf("watchdog expired after %0d cycles, %0d solutions checked, %0d outstanding",
                      cycle, sink.checked, sink.outstanding()));
      finish_run();
    end
    if (total_errors() >= MAX_ERRORS) begin
      $display("stopping after %0d errors", total_errors());
      finish_run();
    end
  end

  // Frame the input stream as the interface defines it
  always @(posedge clk) begin
    if (core_hold && in_ready !== 1'b0) begin
      error($sformatf("in_ready is %b while the core is in reset", in_ready));
    end
    if (core_active && !core_hold && $isunknown(in_ready)) begin
      error("in_ready is unknown");
    end

    if (!core_hold && in_valid && in_ready === 1'b1) begin
      frame_rows++;
      if (frame_rows == 1) begin
        frame_tag = in_tag;
      end
      frame_good &= (in_tag != 16'hFFFF) && (in_tag == frame_tag) && (int'(in_row) == frame_rows - 1);
      if (in_last) begin
        if (frame_rows == 4 && !frame_long && frame_good) begin
          if (!core_discard) begin
            sink.expect_solution(int'(in_tag), iterations_now,
                                 (cycle <= old_until && old_budget > 0) ? iterations_old : 0, cycle);
            old_budget--;
            kept_since_reset++;
          end
        end else if (frame_rows == 4 && !frame_long) begin
          error("bench framing: a kept frame does not hold one case in order");
        end else begin
          drops_expected++;
        end
        frame_rows = 0;
        frame_long = 1'b0;
        frame_good = 1'b1;
      end else if (frame_rows >= 4) begin
        frame_long = 1'b1;
      end
    end

    if (core_discard) begin
      frame_rows = 0;
      frame_long = 1'b0;
      frame_good = 1'b1;
      drops_expected = 0;
      kept_since_reset = 0;
    end
  end

  // time helpers
  task automatic wait_clk(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_ring(int count);
    repeat (count) @(posedge ring_clk);
  endtask

  function automatic int ring_cycles_in_clk(int count);
    return int'($ceil(count * RING_PERIOD / period_ns)) + 4;
  endfunction

  function automatic real phase();
    return 0.1 + 0.8 * real'($urandom_range(1000)) / 1000.0;
  endfunction

  function automatic int clamp(int value);
    return (value < 8) ? 8 : (value > 32) ? 32 : value;
  endfunction

  function automatic int random_case(int number);
    return vectors.directed_cases + number % (vectors.cases - vectors.directed_cases);
  endfunction

  function automatic int saturating_case(int iterations);
    for (int index = 0; index < vectors.cases; index++) begin
      if (vectors.saturated(iterations, index)) begin
        return index;
      end
    end
    return 0;
  endfunction

  // resets
  // A matrix admitted before the core's copy of ITER_COUNT is refreshed may
  // take the copy's reset value, so such matrices are also allowed 16. Only
  // the four that fill the empty slots can be admitted that early.
  task automatic release_core_reset();
    @(posedge clk);
    #(phase() * period_ns);
    rst_n = 1'b1;
    iterations_old = 16;
    old_budget = 4;
    old_until = cycle + ring_cycles_in_clk(CROSSING + 2);
    note("core reset released");
  endtask

  task automatic assert_ring_reset();
    @(posedge ring_clk);
    #(phase() * RING_PERIOD);
    ring_rst_n = 1'b0;
    do @(posedge ring_clk); while (!ring_discard);
    note("ring reset taken");
  endtask

  task automatic release_ring_reset();
    @(posedge ring_clk);
    #(phase() * RING_PERIOD);
    ring_rst_n = 1'b1;
    note("ring reset released");
  endtask

  // Bring the ring node up first so that a count can be set before the core
  task automatic power_up(int iterations);
    wait_ring(3);
    release_ring_reset();
    if (iterations != 16) begin
      set_iterations(iterations);
    end
    wait_clk(6);
    release_core_reset();
  endtask

  // ring helpers
  task automatic set_iterations(int value);
    int stored = clamp(value);
    ring.expect_write(ADDR_ITER, 16'(value), 16'(stored), "ITER_COUNT");
    iterations_old = iterations_now;
    iterations_now = stored;
    old_budget = FOREVER;
    old_until = FOREVER;
    wait_ring(CROSSING);
    old_until = cycle;
    ring.expect_read(ADDR_ITER, 16'(stored), "ITER_COUNT");
    note($sformatf("ITER_COUNT set to %0d", stored));
  endtask

  // Start a register read that goes on while the caller works the resets
  task automatic background_read(logic [7:0] address, logic [15:0] value, string name);
    background_done = 1'b0;
    fork
      begin
        ring.expect_read(address, value, name);
        background_done = 1'b1;
      end
    join_none
  endtask

  task automatic read_register(logic [7:0] address, output logic [15:0] value);
    bit lost;
    ring.read(address, value, lost);
  endtask

  // Wait until every sent matrix has left the input buffer
  task automatic wait_admitted();
    logic [15:0] status;
    wait_source_idle();
    wait_ring(CROSSING);
    for (int poll = 0; poll < 200; poll++) begin
      read_register(ADDR_STATUS, status);
      if (!status[2]) begin
        return;
      end
      wait_ring(4);
    end
    error($sformatf("STATUS still shows a matrix in the input buffer (0x%04h)", status));
  endtask

  // Poll SOLVED_COUNT until it reaches count
  task automatic wait_solved(int count, int polls);
    logic [15:0] solved = '0;
    for (int poll = 0; poll < polls; poll++) begin
      read_register(ADDR_SOLVED, solved);
      if (int'(solved) == count) begin
        note($sformatf("SOLVED_COUNT reached %0d", count));
        return;
      end
      if (int'(solved) > count) begin
        break;
      end
      wait_ring(20);
    end
    error($sformatf("SOLVED_COUNT is %0d, expected it to reach %0d", solved, count));
  endtask

  task automatic wait_source_idle();
    while (!source.idle()) begin
      @(posedge clk);
    end
  endtask

  // Wait until every kept matrix has left the output stream
  task automatic wait_checked(int limit);
    int start = cycle;
    int reported = sink.checked;
    wait_source_idle();
    while (sink.outstanding() > 0 && cycle - start < limit) begin
      @(posedge clk);
      if (sink.checked >= reported + 16) begin
        reported = sink.checked;
        note($sformatf("%0d solutions checked", reported));
      end
    end
    if (sink.outstanding() > 0) begin
      error($sformatf("%0d solutions still outstanding after %0d cycles", sink.outstanding(), limit));
    end
  endtask

  // Compare SAT_COUNT with the model while solutions may still be queued
  task automatic check_saturated();
    logic [15:0] value;
    int lowest = sink.saturated_since_reset + sink.queued_saturated(1'b0);
    int highest = sink.saturated_since_reset + sink.queued_saturated(1'b1);
    read_register(ADDR_SAT, value);
    if (int'(value) < lowest || int'(value) > highest) begin
      error($sformatf("SAT_COUNT read %0d, expected %0d", value, lowest));
    end else begin
      note($sformatf("SAT_COUNT %0d", value));
    end
  endtask

  // Compare SAT_COUNT with the model while traffic runs, between the flagged
  // solutions delivered and those accepted
  task automatic check_saturated_running();
    logic [15:0] value;
    int lowest = sink.saturated_since_reset;
    int highest = sink.saturated_since_reset + sink.queued_saturated(1'b1);
    read_register(ADDR_SAT, value);
    if (int'(value) < lowest || int'(value) > highest) begin
      error($sformatf("SAT_COUNT read %0d while running, expected %0d to %0d", value, lowest, highest));
    end else begin
      note($sformatf("SAT_COUNT %0d while running, %0d to %0d allowed", value, lowest, highest));
    end
  endtask

  // Check the counters once everything kept has been written and read out
  task automatic check_idle();
    wait_ring(CROSSING);
    ring.expect_read(ADDR_STATUS, STATUS_UP, "STATUS");
    ring.expect_read(ADDR_SOLVED, 16'(kept_since_reset), "SOLVED_COUNT");
    ring.expect_read(ADDR_DROP, 16'(drops_expected), "DROP_COUNT");
    check_saturated();
`ifdef FEEDBACK_READS
    reads.check(sink.checked_since_reset, sink.iterations_low, sink.iterations_high);
`endif
    note($sformatf("idle: %0d solved, %0d saturated, %0d dropped since reset",
                   kept_since_reset, sink.saturated_since_reset, drops_expected));
  endtask

  // Sustained stream at 16 iterations, out_ready always high
  task automatic run_workload();
    int count = 64;
    int first = 16;
    real per_solution;
    watchdog = 45000;
    power_up(16);
    sink.set_ready(READY_HIGH);
    for (int n = 0; n < count; n++) begin
      source.push_matrix(random_case(n));
    end
    note($sformatf("%0d matrices queued at 16 iterations", count));
    wait_checked(40000);

    // Measure over whole groups of four slots after the pipeline has filled
    if (sink.checked == count) begin
      per_solution = real'(sink.stamps[count - 1] - sink.stamps[first - 1]) / real'(count - first);
      note($sformatf("solutions %0d to %0d took %0d cycles, %0.2f cycles per solution",
                     first + 1, count, sink.stamps[count - 1] - sink.stamps[first - 1], per_solution));
      $display("FIGURE cycles_per_solution %0d", int'(per_solution));
      if (int'(per_solution) > 24 * 16) begin
        error($sformatf("%0.2f cycles per solution at 16 iterations, the specification gives %0d",
                        per_solution, 24 * 16));
      end
    end
    check_idle();
  endtask

  // Counts of 8 and 32 changed between admissions
  task automatic run_iterations();
    int counts [4] = '{32, 8, 32, 8};
    watchdog = 20000;
    power_up(16);
    sink.set_ready(READY_RANDOM, 80);

    // Fill the four slots with alternating counts
    for (int n = 0; n < 4; n++) begin
      set_iterations(counts[n]);
      source.push_matrix(random_case(10 + n));
      wait_admitted();
      note($sformatf("matrix %0d admitted at %0d iterations", n + 1, counts[n]));
    end

    // Queue four more at 8 behind them
    for (int n = 0; n < 4; n++) begin
      source.push_matrix(random_case(20 + n));
    end
    wait_checked(15000);
    check_idle();
  endtask

  // Special matrices, bit-exact against the model
  task automatic run_directed();
    watchdog = 40000;
    power_up(16);
    source.set_idle(30);
    sink.set_ready(READY_RANDOM, 70);
    for (int index = 0; index < vectors.edge_first; index++) begin
      source.push_matrix(index);
    end
    note($sformatf("%0d directed cases queued", vectors.edge_first));
    wait_checked(35000);
    check_idle();
  endtask

  // Full buffers, framing errors and bank swaps
  task automatic run_backpressure();
    int start;
    watchdog = 100000;
    sink.set_ready(READY_LOW);

    // Offer a burst before the core leaves reset
    wait_ring(3);
    release_ring_reset();
    set_iterations(8);
    for (int n = 0; n < 64; n++) begin
      source.push_matrix(random_case(n));
    end
    wait_clk(6);
    release_core_reset();
    note("64 matrices offered with out_ready low");

    // Fill the output buffer, which stops admission
    wait_source_idle();
    wait_solved(64, 2000);
    wait_ring(CROSSING);
    ring.expect_read(ADDR_STATUS, STATUS_UP | STATUS_OUTPUT, "STATUS with the output buffer full");

    // One matrix moves to the read bank, then 64 fill the write bank
    source.push_matrix(random_case(64));
    wait_source_idle();
    wait_clk(300);
    for (int n = 65; n < 135; n++) begin
      source.push_matrix(random_case(n));
    end
    start = cycle;
    while (source.cycle - source.last_accept_cycle < 1000 && cycle - start < 5000) begin
      @(posedge clk);
    end
    note($sformatf("input stalled after %0d matrices", kept_since_reset));
    if (in_ready !== 1'b0) begin
      error("in_ready still high with both input banks holding matrices");
    end
    if (kept_since_reset != 129) begin
      error($sformatf("%0d matrices taken before in_ready fell, expected 64 solved, 1 in the read bank and 64 in the write bank",
                      kept_since_reset));
    end
    wait_ring(CROSSING);
    ring.expect_read(ADDR_STATUS, STATUS_UP | STATUS_INPUT | STATUS_OUTPUT, "STATUS with both buffers full");
    ring.expect_read(ADDR_SOLVED, 16'd64, "SOLVED_COUNT with the output buffer full");

    // Drain everything
    sink.set_ready(READY_RANDOM, 85);
    wait_checked(60000);
    check_idle();

    // Frames with in_last in the wrong place, each followed by a good matrix
    note("short and long frames");
    sink.set_ready(READY_HIGH);
    source.set_idle(20);
    source.push_matrix(random_case(100));
    source.push_frame(1, 1);
    source.push_matrix(random_case(101));
    source.push_frame(2, 2);
    source.push_matrix(random_case(102));
    source.push_frame(3, 3);
    source.push_matrix(random_case(103));
    source.push_frame(5, 5);
    source.push_matrix(random_case(104));
    source.push_frame(6, 6);
    source.push_matrix(random_case(105));
    source.push_frame(8, 8);
    source.push_matrix(random_case(106));
    wait_checked(5000);
    check_idle();

    // Pairs whose second matrix arrives later each time, across the bank swaps
    note("pairs of matrices across bank swaps");
    source.set_idle(0);
    for (int pair = 0; pair < 24; pair++) begin
      source.push_matrix(random_case(110 + 2 * pair));
      source.push_matrix(random_case(111 + 2 * pair), 6 * pair);
      wait_source_idle();
      wait_clk(400 - 6 * pair);
    end
    wait_checked(5000);
    check_idle();
  endtask

  // Saturation cases first to last - 1 in groups of four, two flagged where
  // the count allows, with SAT_COUNT read once each group has left
  task automatic saturation_groups(int first, int last, int offset, int limit);
    int patterns [6] = '{'b0101, 'b1010, 'b0011, 'b1100, 'b1001, 'b0110};
    int next = first;
    int flagged;
    sink.set_ready(READY_HIGH);
    for (int group = 0; next < last; group++) begin
      flagged = 0;
      for (int place = 0; place < 4; place++) begin
        if (patterns[group % 6][place] && next < last) begin
          source.push_matrix(next);
          flagged += int'(vectors.saturated(iterations_now, next));
          next++;
        end else begin
          source.push_matrix(random_case(offset + 4 * group + place));
        end
      end
      note($sformatf("group %0d: %0d of 4 flagged at %0d iterations", group + 1, flagged, iterations_now));
      wait_checked(limit);
      check_idle();
    end
  endtask

  task automatic reset_core(string reason);
    note($sformatf("rst_n asserted %s", reason));
    rst_n = 1'b0;
    do @(posedge clk); while (!core_discard);
    wait_clk(10);
    release_core_reset();
    wait_ring(CROSSING);
    ring.expect_read(ADDR_SAT, 16'd0, "SAT_COUNT after core reset");
    ring.expect_read(ADDR_SOLVED, 16'd0, "SOLVED_COUNT after core reset");
  endtask

  // Inputs that saturate the array and the rescale unit, at 8 and 32 iterations.
  // The edge cases run in groups only, and not back to back or across a reset.
  task automatic run_saturation();
    int saturating;
    watchdog = 400000;
    power_up(8);

    // Count the cases only now, because the task starts at time 0, before the
    // vectors may have been read
    saturating = vectors.edge_first - vectors.saturation_first;
    note($sformatf("%0d saturation cases from case %0d, %0d edge cases from case %0d", saturating,
                   vectors.saturation_first, vectors.directed_cases - vectors.edge_first, vectors.edge_first));
    if (saturating <= 0 || vectors.directed_cases <= vectors.edge_first) begin
      error("the vectors hold no saturation or no edge cases");
    end
    saturation_groups(vectors.saturation_first, vectors.edge_first, 0, 6000);
    saturation_groups(vectors.edge_first, vectors.directed_cases, 40, 6000);

    // Back to back, each saturation case followed by four covariance cases, so that
    // the next matrix in its slot is clean and is admitted before the flagged
    // solution has been read out
    note("saturation cases back to back with covariance cases");
    sink.set_ready(READY_RANDOM, 60);
    for (int n = 0; n < saturating; n++) begin
      source.push_matrix(vectors.saturation_first + n);
      for (int place = 0; place < 4; place++) begin
        source.push_matrix(random_case(4 * n + place));
      end
    end
    wait_source_idle();
    check_saturated_running();
    wait_checked(40000);
    check_idle();

    // Reset with a flagged solution waiting in the output buffer
    sink.set_ready(READY_LOW);
    source.push_matrix(vectors.saturation_first);
    wait_source_idle();
    wait_solved(kept_since_reset, 500);
    check_saturated();
    reset_core("with a flagged solution waiting");

    // Reset with a flagged matrix in flight, then clean matrices in every slot
    sink.set_ready(READY_HIGH);
    source.push_matrix(vectors.saturation_first);
    wait_source_idle();
    wait_clk(300);
    reset_core("with a flagged matrix in flight");
    for (int n = 0; n < 4; n++) begin
      source.push_matrix(random_case(80 + n));
    end
    wait_checked(6000);
    check_idle();

    // A flagged solution after the reset counts again
    source.push_matrix(vectors.saturation_first + 1);
    for (int n = 0; n < 3; n++) begin
      source.push_matrix(random_case(84 + n));
    end
    wait_checked(6000);
    check_idle();

    // The same groups at 32 iterations
    wait_admitted();
    set_iterations(32);
    saturation_groups(vectors.saturation_first, vectors.edge_first, 90, 12000);
    saturation_groups(vectors.edge_first, vectors.directed_cases, 20, 12000);
  endtask

  // Wait for a moment with a matrix and a solution both part way through
  task automatic wait_mid_transfer(bit need_output);
    int start = cycle;
    forever begin
      @(posedge clk);
      #(phase() * period_ns);
      if (in_valid && in_row != 0 && (!need_output || sink.mid_solution())) begin
        return;
      end
      if (cycle - start > 5000) begin
        error("no cycle found with both streams part way through a transfer");
        return;
      end
    end
  endtask

  // rst_n alone, in the middle of traffic
  task automatic run_core_reset();
    watchdog = 40000;
    power_up(8);

    // Leave counts to be cleared and solutions waiting
    sink.set_ready(READY_LOW);
    for (int n = 0; n < 4; n++) begin
      source.push_matrix(random_case(30 + n));
    end
    source.push_frame(2, 2);
    source.push_matrix(saturating_case(8));
    for (int n = 4; n < 7; n++) begin
      source.push_matrix(random_case(30 + n));
    end
    wait_source_idle();
    wait_solved(8, 500);
    wait_ring(CROSSING);
    ring.expect_read(ADDR_STATUS, STATUS_UP | STATUS_OUTPUT, "STATUS with solutions waiting");
    ring.expect_read(ADDR_DROP, 16'd1, "DROP_COUNT");
    check_saturated();

    // Reset with both streams part way through a transfer
    source.set_idle(50);
    sink.set_ready(READY_RANDOM, 50);
    for (int n = 0; n < 6; n++) begin
      source.push_matrix(random_case(40 + n));
    end
    wait_mid_transfer(1'b1);
    note($sformatf("rst_n asserted with row %0d of a matrix and beat %0d of a solution offered",
                   in_row + 1, sink.beat_number + 1));
    rst_n = 1'b0;
    do @(posedge clk); while (!core_discard);
    @(posedge clk);

    // Offer the next matrix from inside the reset and check the ring
    source.set_idle(0);
    for (int n = 0; n < 8; n++) begin
      source.push_matrix(random_case(50 + n));
    end
    wait_ring(14);
    ring.expect_read(ADDR_STATUS, 16'h0000, "STATUS during core reset", STATUS_UP);
    ring.expect_read(ADDR_ID, ID_VALUE, "ID during core reset");
    ring.expect_read(ADDR_ITER, 16'd8, "ITER_COUNT during core reset");
    release_core_reset();
    wait_ring(CROSSING);
    ring.expect_read(ADDR_STATUS, STATUS_UP, "STATUS after core reset", STATUS_UP);
    ring.expect_read(ADDR_DROP, 16'd0, "DROP_COUNT after core reset");
    ring.expect_read(ADDR_SAT, 16'd0, "SAT_COUNT after core reset");
    ring.expect_read(ADDR_SOLVED, 16'd0, "SOLVED_COUNT after core reset");
    sink.set_ready(READY_RANDOM, 70);
    wait_checked(15000);
    check_idle();

    // Reset again with a solution held on the output
    note("second reset with the output stalled");
    sink.set_ready(READY_LOW);
    for (int n = 0; n < 4; n++) begin
      source.push_matrix(random_case(60 + n));
    end
    wait_source_idle();
    wait_solved(kept_since_reset, 500);
    source.set_idle(60);
    for (int n = 0; n < 2; n++) begin
      source.push_matrix(random_case(64 + n));
    end
    wait_mid_transfer(1'b0);
    note($sformatf("rst_n asserted with row %0d offered and out_valid %b", in_row + 1, out_valid));
    rst_n = 1'b0;
    do @(posedge clk); while (!core_discard);
    @(posedge clk);
    source.set_idle(0);
    for (int n = 0; n < 4; n++) begin
      source.push_matrix(random_case(70 + n));
    end
    wait_clk(20);
    release_core_reset();
    sink.set_ready(READY_RANDOM, 70);
    wait_checked(8000);
    check_idle();

    // Reset with the synchronizers bypassed
    note("reset with test_mode high");
    #(phase() * period_ns);
    test_mode = 1'b1;
    source.set_idle(40);
    sink.set_ready(READY_RANDOM, 60);
    for (int n = 0; n < 4; n++) begin
      source.push_matrix(random_case(74 + n));
    end
    wait_source_idle();
    wait_clk(1000);
    source.set_idle(60);
    for (int n = 0; n < 2; n++) begin
      source.push_matrix(random_case(78 + n));
    end
    wait_mid_transfer(1'b0);
    rst_n = 1'b0;
    do @(posedge clk); while (!core_discard);
    @(posedge clk);
    source.set_idle(0);
    for (int n = 0; n < 4; n++) begin
      source.push_matrix(random_case(80 + n));
    end
    wait_clk(10);
    release_core_reset();
    wait_checked(8000);
    check_idle();
    #(phase() * period_ns);
    test_mode = 1'b0;
  endtask

  // ring_rst_n alone, in the middle of traffic and of a message
  task automatic run_ring_reset();
    bit taken;
    int start;
    watchdog = 30000;
    power_up(8);
    ring.set_ready(70);

    // Keep solutions waiting and all four slots busy at 8 iterations
    sink.set_ready(READY_LOW);
    for (int n = 0; n < 4; n++) begin
      source.push_matrix(random_case(80 + n));
    end
    wait_source_idle();
    wait_solved(4, 500);
    for (int n = 4; n < 8; n++) begin
      source.push_matrix(random_case(80 + n));
    end
    wait_admitted();
    sink.set_ready(READY_RANDOM, 60);

    // Reset after the header of a message
    note("ring reset after a header flit");
    ring.send_flit(ring.header(4'd3, 2'd0, ADDR_ID), taken);
    wait_ring($urandom_range(2));
    iterations_old = iterations_now;
    iterations_now = 16;
    old_budget = FOREVER;
    old_until = FOREVER;
    assert_ring_reset();
    @(posedge clk);
    source.set_idle(30);
    for (int n = 0; n < 4; n++) begin
      source.push_matrix(random_case(88 + n));
    end
    wait_ring(20);
    background_read(ADDR_ITER, 16'd16, "ITER_COUNT after ring reset");
    wait_ring(2);
    release_ring_reset();
    old_until = cycle + ring_cycles_in_clk(CROSSING + 2);
    wait (background_done);

    // Reset with a response waiting on the output link
    note("ring reset with a response owed");
    ring.set_ready(0);
    background_read(ADDR_ID, ID_VALUE, "ID");
    start = cycle;
    while (!ring.owes_reply() && cycle - start < ring_cycles_in_clk(100)) begin
      @(posedge clk);
    end
    if (!ring.owes_reply()) begin
      error("no response offered on ring_out");
    end
    assert_ring_reset();
    wait (background_done);
    ring.set_ready(70);
    wait_ring(10);
    background_read(ADDR_ID, ID_VALUE, "ID after ring reset");
    wait_ring(1);
    release_ring_reset();
    wait (background_done);
    ring.expect_read(ADDR_ITER, 16'd16, "ITER_COUNT after ring reset");

    // Core traffic after both resets
    source.set_idle(0);
    for (int n = 0; n < 4; n++) begin
      source.push_matrix(random_case(92 + n));
    end
    wait_checked(10000);
    check_idle();

    // Reset with the synchronizers bypassed
    note("ring reset with test_mode high");
    set_iterations(8);
    #(phase() * RING_PERIOD);
    test_mode = 1'b1;
    ring.send_flit(ring.header(4'd3, 2'd1, ADDR_ITER), taken);
    iterations_old = iterations_now;
    iterations_now = 16;
    old_budget = FOREVER;
    old_until = FOREVER;
    assert_ring_reset();
    @(posedge clk);
    for (int n = 0; n < 2; n++) begin
      source.push_matrix(random_case(96 + n));
    end
    wait_ring(5);
    background_read(ADDR_ITER, 16'd16, "ITER_COUNT after ring reset");
    release_ring_reset();
    old_until = cycle + ring_cycles_in_clk(CROSSING + 2);
    wait (background_done);
    wait_checked(8000);
    check_idle();
    #(phase() * RING_PERIOD);
    test_mode = 1'b0;
  endtask

  // Random traffic with count changes, stalls and framing errors
  task automatic run_random();
    int counts [3] = '{8, 16, 32};
    int bad_rows [6] = '{1, 2, 3, 5, 6, 7};
    int batch;
    int rows;
    watchdog = 60000;
    power_up(16);
    for (int round = 0; round < 12; round++) begin
      if ($urandom_range(2) == 0) begin
        sink.set_ready(READY_RANDOM, 50);
        wait_admitted();
        set_iterations(counts[$urandom_range(2)]);
      end
      source.set_idle(20 * $urandom_range(3));
      case ($urandom_range(2))
        0: sink.set_ready(READY_HIGH);
        1: sink.set_ready(READY_RANDOM, $urandom_range(10, 90));
        default: sink.set_ready(READY_LOW);
      endcase
      batch = $urandom_range(1, 8);
      note($sformatf("round %0d: %0d matrices at %0d iterations", round + 1, batch, iterations_now));
      for (int n = 0; n < batch; n++) begin
        if ($urandom_range(7) == 0) begin
          rows = bad_rows[$urandom_range(5)];
          source.push_frame(rows, rows);
        end
        source.push_matrix($urandom_range(vectors.cases - 1));
      end
      wait_clk($urandom_range(200, 1500));
    end
    sink.set_ready(READY_RANDOM, 80);
    wait_checked(40000);
    check_idle();
  endtask

  // Registers, clamping, forwarding, status and counters
  task automatic run_ring();
    int unused [8] = '{'h06, 'h07, 'h08, 'h0F, 'h10, 'h41, 'h80, 'hFF};
    int counts [16] = '{8, 9, 20, 31, 32, 33, 7, 0, 1, 40, 'h0108, 'h0110, 'h8000, 'hFFFF, 24, 16};
    int nodes [8] = '{0, 1, 2, 4, 5, 7, 8, 15};
    watchdog = 40000;
    power_up(16);
    ring.set_ready(100);

    // Reset values
    wait_ring(CROSSING);
    ring.expect_read(ADDR_ID, ID_VALUE, "ID");
    ring.expect_read(ADDR_ITER, 16'd16, "ITER_COUNT");
    ring.expect_read(ADDR_STATUS, STATUS_UP, "STATUS");
    ring.expect_read(ADDR_DROP, 16'd0, "DROP_COUNT");
    ring.expect_read(ADDR_SAT, 16'd0, "SAT_COUNT");
    ring.expect_read(ADDR_SOLVED, 16'd0, "SOLVED_COUNT");
    foreach (unused[n]) begin
      ring.expect_read(8'(unused[n]), 16'd0, $sformatf("unused address 0x%02h", unused[n]));
    end

    // Writes that change nothing
    note("writes to read-only and unused addresses");
    ring.expect_write(ADDR_ID, 16'h1234, ID_VALUE, "ID");
    ring.expect_write(ADDR_STATUS, 16'hFFFF, STATUS_UP, "STATUS");
    ring.expect_write(ADDR_DROP, 16'h0005, 16'd0, "DROP_COUNT");
    ring.expect_write(ADDR_SAT, 16'h0006, 16'd0, "SAT_COUNT");
    ring.expect_write(ADDR_SOLVED, 16'h0007, 16'd0, "SOLVED_COUNT");
    ring.expect_write(8'h06, 16'hABCD, 16'd0, "unused address 0x06");
    ring.expect_write(8'hFF, 16'h5555, 16'd0, "unused address 0xFF");
    ring.expect_read(ADDR_ID, ID_VALUE, "ID after a write");
    ring.expect_read(ADDR_DROP, 16'd0, "DROP_COUNT after a write");
    ring.expect_read(ADDR_SOLVED, 16'd0, "SOLVED_COUNT after a write");
    ring.expect_read(ADDR_ITER, 16'd16, "ITER_COUNT after other writes");

    // Clamping, with stalls on the outgoing link
    note("ITER_COUNT clamping");
    ring.set_ready(60);
    foreach (counts[n]) begin
      ring.expect_write(ADDR_ITER, 16'(counts[n]), 16'(clamp(counts[n])), "ITER_COUNT");
      ring.expect_read(ADDR_ITER, 16'(clamp(counts[n])), "ITER_COUNT after a write");
    end

    // Messages that are passed on
    note("forwarding");
    foreach (nodes[n]) begin
      for (int opcode = 0; opcode < 4; opcode++) begin
        ring.forward({4'(nodes[n]), 2'(opcode), 2'b00, 8'($urandom)}, 16'($urandom));
      end
    end
    ring.forward(ring.header(4'd3, 2'd2, ADDR_ITER), 16'd9);
    ring.forward(ring.header(4'd3, 2'd3, ADDR_ITER), 16'd9);
    ring.forward(ring.header(4'd5, 2'd1, ADDR_ITER), 16'd9);
    ring.forward(ring.header(4'd0, 2'd2, ADDR_STATUS), 16'h00F3);
    ring.expect_read(ADDR_ITER, 16'd16, "ITER_COUNT after forwarded writes");

    // Messages offered back to back, so that each waits for the previous answer
    note("messages back to back");
    for (int n = 0; n < 12; n++) begin
      logic [15:0] data = 16'($urandom);
      case (n % 4)
        0: ring.post(ring.header(4'd3, 2'd0, ADDR_ID), data, ring.header(4'd0, 2'd2, ADDR_ID), ID_VALUE);
        1: ring.post(ring.header(4'd3, 2'd1, ADDR_ITER), 16'(n), ring.header(4'd0, 2'd2, ADDR_ITER), 16'(clamp(n)));
        2: ring.post(ring.header(4'd6, 2'd1, ADDR_ITER), data, ring.header(4'd6, 2'd1, ADDR_ITER), data);
        default: ring.post(ring.header(4'd3, 2'd0, ADDR_ITER), data, ring.header(4'd0, 2'd2, ADDR_ITER), 16'(clamp(n - 2)));
      endcase
    end
    ring.wait_replies();
    ring.expect_write(ADDR_ITER, 16'd16, 16'd16, "ITER_COUNT");

    // Status with four slots busy, then with a matrix waiting
    note("STATUS and counters under traffic");
    ring.set_ready(100);
    sink.set_ready(READY_LOW);
    for (int n = 0; n < 4; n++) begin
      source.push_matrix(random_case(100 + n));
    end
    wait_source_idle();
    wait_clk(250);
    wait_ring(CROSSING);
    ring.expect_read(ADDR_STATUS, STATUS_UP | STATUS_ARRAY | STATUS_SLOTS, "STATUS with four slots busy");
    source.push_frame(3, 3);
    source.push_matrix(saturating_case(16));
    wait_source_idle();
    wait_clk(250);
    wait_ring(CROSSING);
    ring.expect_read(ADDR_STATUS, STATUS_UP | STATUS_ARRAY | STATUS_INPUT | STATUS_SLOTS,
                     "STATUS with a matrix waiting");
    ring.expect_read(ADDR_DROP, 16'd1, "DROP_COUNT");
    wait_solved(5, 1000);
    wait_ring(CROSSING);
    ring.expect_read(ADDR_STATUS, STATUS_UP | STATUS_OUTPUT, "STATUS with solutions waiting");
    check_saturated();
    sink.set_ready(READY_HIGH);
    wait_checked(5000);
    check_idle();

    // Clamped counts as the core uses them
    note("clamped counts in use");
    set_iterations(3);
    source.push_matrix(random_case(104));
    wait_admitted();
    set_iterations('h0110);
    source.push_matrix(random_case(105));
    wait_checked(8000);
    check_idle();
  endtask

  initial begin
    int seed;
    $timeformat(-9, 2, " ns", 12);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", period_ns));
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    note($sformatf("clk period %0.3f ns, ring_clk period %0.1f ns", period_ns, RING_PERIOD));

    case (test_name)
      "workload": run_workload();
      "iterations": run_iterations();
      "directed": run_directed();
      "backpressure": run_backpressure();
      "core_reset": run_core_reset();
      "ring_reset": run_ring_reset();
      "ring": run_ring();
      "random": run_random();
      "saturation": run_saturation();
      default: error($sformatf("no test named %s", test_name));
    endcase
    finish_run();
  end

endmodule
