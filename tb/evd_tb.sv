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
  localparam logic [7:0] ADDR_CLEAR = 8'h06;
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
  bit drop_record = 1'b0;
  realtime drop_times [$];
  int kept_cycles [$];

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
            kept_cycles.push_back(cycle);
          end
        end else if (frame_rows == 4 && !frame_long) begin
          error("bench framing: a kept frame does not hold one case in order");
        end else begin
          drops_expected++;
          if (drop_record) begin
            drop_times.push_back($realtime);
          end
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
      kept_cycles.delete();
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

  // Steps of the clear run, as tests/cases/make_vectors.py writes them
  localparam int STEP_POWER_UP = 1;
  localparam int STEP_QUIET_CLEAR = 2;
  localparam int STEP_WINDOW_CLEAR = 3;
  localparam int STEP_TWO_WRITES = 4;
  localparam int STEP_RING_RESET = 5;
  localparam int STEP_RING_RESET_CLEAR = 6;
  localparam int STEP_WRITE_IN_RESET = 7;
  localparam int STEP_RESET_CLEAR = 8;
  localparam int STEP_RING_RESET_LANDED = 9;
  localparam int STEP_ZERO_FIRST = 1;
  localparam int STEP_CARRIED = 2;
  localparam int STEP_HEAD_WORDS = 7;

  // Clear timing of the interface, in ring_clk and clk edges after the write
  localparam int READ_BOUND = 19;
  localparam int CLEAR_LATEST_RING = 6;
  localparam int CLEAR_LATEST_CLK = 5;
  localparam int WRITE_AFTER_DROPS = 40;

  // The interface gives no delay from a dropped frame's last row to DROP_COUNT.
  // The bench allows up to four clk edges when it places a clear edge from the
  // drops that the clear took, which widens only the early side of the check.
  localparam int DROP_LATENCY_MAX = 4;

  typedef struct {
    int kind;
    int flags;
    int drops;
    int flagged;
    int clean;
    int window;
    int setting;
    int expected;
  } clear_step_t;

  int clear_word_next = 1;
  int flagged_next = 0;
  int clean_next = 0;
  int clears_placed = 0;
  real placed_earliest = 1.0e9;
  real placed_latest = -1.0e9;
  int ring_clears_landed = 0;
  int ring_clears_dropped = 0;

  function automatic clear_step_t read_clear_step();
    clear_step_t step;
    int first = clear_word_next;
    step.kind = int'(vectors.clear_word(first));
    step.flags = int'(vectors.clear_word(first + 1));
    step.drops = int'(vectors.clear_word(first + 2));
    step.flagged = int'(vectors.clear_word(first + 3));
    step.clean = int'(vectors.clear_word(first + 4));
    step.window = int'(vectors.clear_word(first + 5));
    step.setting = int'(vectors.clear_word(first + 6));
    step.expected = first + STEP_HEAD_WORDS;
    clear_word_next = step.expected + step.window + 4;
    return step;
  endfunction

  // Model counters: at a clear with no later event, after the step's first
  // events, with a clear after window drop j (0 to N), and with no clear
  function automatic logic [47:0] counters_zero(clear_step_t step);
    return 48'(vectors.clear_word(step.expected));
  endfunction

  function automatic logic [47:0] counters_before(clear_step_t step);
    return 48'(vectors.clear_word(step.expected + 1));
  endfunction

  function automatic logic [47:0] counters_cleared(clear_step_t step, int lost);
    return 48'(vectors.clear_word(step.expected + 2 + lost));
  endfunction

  function automatic logic [47:0] counters_kept(clear_step_t step);
    return 48'(vectors.clear_word(step.expected + step.window + 3));
  endfunction

  function automatic string counters_text(logic [47:0] value);
    return $sformatf("DROP_COUNT 0x%04h SAT_COUNT 0x%04h SOLVED_COUNT 0x%04h",
                     value[15:0], value[31:16], value[47:32]);
  endfunction

  function automatic string step_name(int kind);
    case (kind)
      STEP_POWER_UP: return "power-up";
      STEP_QUIET_CLEAR: return "quiet clear";
      STEP_WINDOW_CLEAR: return "clear across drops";
      STEP_TWO_WRITES: return "two writes";
      STEP_RING_RESET: return "ring reset alone";
      STEP_RING_RESET_CLEAR: return "ring reset across a clear";
      STEP_WRITE_IN_RESET: return "write during rst_n";
      STEP_RESET_CLEAR: return "rst_n across a clear";
      STEP_RING_RESET_LANDED: return "ring reset after a landed clear";
      default: return "unknown";
    endcase
  endfunction

  function automatic string counter_name(int which);
    case (which)
      0: return "DROP_COUNT";
      1: return "SAT_COUNT";
      default: return "SOLVED_COUNT";
    endcase
  endfunction

  // Window drops that a clear took away, or -1 when no single clear fits
  function automatic int lost_drops(clear_step_t step, logic [47:0] value);
    for (int lost = 0; lost <= step.window; lost++) begin
      if (counters_cleared(step, lost) === value) begin
        return lost;
      end
    end
    return -1;
  endfunction

  // Find the rising clk edge count edges after a moment
  function automatic realtime clk_edge_after(realtime moment, int count);
    int index = int'($floor(moment / period_ns - 0.5)) + count;
    return (real'(index) + 0.5) * period_ns;
  endfunction

  task automatic read_counters(output logic [47:0] value);
    logic [15:0] word;
    for (int which = 0; which < 3; which++) begin
      read_register(ADDR_DROP + 8'(which), word);
      value[16*which +: 16] = word;
    end
  endtask

  task automatic expect_counters(logic [47:0] value, string label);
    logic [47:0] got;
    read_counters(got);
    if (got !== value) begin
      error($sformatf("%s: read %s, the model gives %s", label, counters_text(got), counters_text(value)));
    end
  endtask

  task automatic write_clear(string label);
    ring.expect_write(ADDR_CLEAR, 16'($urandom), 16'd0, label);
  endtask

  task automatic background_clear();
    background_done = 1'b0;
    fork
      begin
        write_clear("CLEAR");
        background_done = 1'b1;
      end
    join_none
  endtask

  task automatic wait_status_up(bit up);
    logic [15:0] status;
    for (int poll = 0; poll < 50; poll++) begin
      read_register(ADDR_STATUS, status);
      if (status[0] == up) begin
        return;
      end
      wait_ring(2);
    end
    error($sformatf("STATUS bit 0 never read %0d", up));
  endtask

  // Find the next case that the model flags at the current count
  function automatic int next_flagged();
    for (int n = 0; n < vectors.cases; n++) begin
      int index = (flagged_next + n) % vectors.cases;
      if (vectors.saturated(iterations_now, index)) begin
        flagged_next = index + 1;
        return index;
      end
    end
    return 0;
  endfunction

  task automatic push_drops(int count);
    for (int n = 0; n < count; n++) begin
      source.push_frame(1, 1);
    end
  endtask

  // Send the step's first events and let them reach the counters' snapshot
  task automatic drive_events(clear_step_t step);
    if ((step.flags & STEP_CARRIED) == 0) begin
      for (int n = 0; n < step.flagged; n++) begin
        source.push_matrix(next_flagged());
      end
      for (int n = 0; n < step.clean; n++) begin
        source.push_matrix(random_case(clean_next++));
      end
      push_drops(step.drops);
    end
    wait_checked(20000);
    wait_ring(CROSSING);
`ifdef FEEDBACK_READS
    if (step.flagged + step.clean > 0) begin
      reads.check(sink.checked_since_reset, sink.iterations_low, sink.iterations_high);
    end
`endif
  endtask

  task automatic start_window(int count);
    drop_times.delete();
    drop_record = 1'b1;
    push_drops(count);
  endtask

  task automatic wait_drops(int count);
    while (drop_times.size() < count) begin
      @(posedge clk);
    end
  endtask

  task automatic end_window(clear_step_t step);
    wait_source_idle();
    wait_clk(DROP_LATENCY_MAX);
    drop_record = 1'b0;
    if (drop_times.size() != step.window) begin
      error($sformatf("bench: %0d of %0d window drops were taken", drop_times.size(), step.window));
    end
    wait_ring(CROSSING);
  endtask

  // Place the clear edge C between the last drop it took and the first one
  // counted, and hold it to the interval that the write allows
  task automatic check_clear_edge(realtime write_time, int lost, string label);
    realtime first_allowed = clk_edge_after(write_time + RING_PERIOD, 1);
    realtime last_allowed = clk_edge_after(write_time + CLEAR_LATEST_RING * RING_PERIOD, CLEAR_LATEST_CLK);
    bit open_start = (lost == 0);
    bit open_end = (lost >= drop_times.size());
    realtime earliest = open_start ? 0.0 : drop_times[lost - 1];
    realtime latest = open_end ? $realtime : drop_times[lost] + (DROP_LATENCY_MAX - 1) * period_ns;
    string text;
    text = $sformatf("%s: %0d drops lost, C from %s to %s after the write, allowed %0.2f to %0.2f ns", label, lost,
                     open_start ? "before the window" : $sformatf("%0.2f", earliest - write_time),
                     open_end ? "after the window" : $sformatf("%0.2f ns", latest - write_time),
                     first_allowed - write_time, last_allowed - write_time);
    if ((!open_start && earliest > last_allowed) || (!open_end && latest < first_allowed)) begin
      error(text);
      return;
    end
    note(text);
    clears_placed++;
    if (!open_start && earliest - write_time < placed_earliest) begin
      placed_earliest = earliest - write_time;
    end
    if (!open_end && latest - write_time > placed_latest) begin
      placed_latest = latest - write_time;
    end
  endtask

  // Judge a window's counters against a clear after the write
  task automatic expect_window_clear(clear_step_t step, realtime write_time, string label);
    logic [47:0] got;
    int lost;
    read_counters(got);
    lost = lost_drops(step, got);
    if (lost < 0) begin
      error($sformatf("%s: read %s, which no clear in the window gives (no clear: %s)", label,
                      counters_text(got), counters_text(counters_kept(step))));
    end else begin
      check_clear_edge(write_time, lost, label);
    end
  endtask

  task automatic zero_counters(clear_step_t step);
    wait_status_up(1'b1);
    write_clear("CLEAR");
    wait_ring(READ_BOUND);
    expect_counters(counters_zero(step), "counters after the clear that starts the step");
  endtask

  // Both resets from time 0, then bad frames from the core's first ready cycle
  task automatic clear_power_up(clear_step_t step);
    wait_ring(3);
    release_ring_reset();
    wait_clk(6);
    start_window(step.window);
    release_core_reset();
    end_window(step);
    ring.expect_read(ADDR_STATUS, STATUS_UP, "STATUS after power-up", STATUS_UP);
    expect_counters(counters_kept(step), "counters after power-up");
    note($sformatf("%0d drops from the core's first ready cycle, all counted", drop_times.size()));
  endtask

  // Read one counter and judge it by how long after the write its data flit was taken
  task automatic read_after_clear(int which, int write_cycle, logic [47:0] old_counters, logic [47:0] new_counters,
                                  inout string log, output int call_cycle);
    logic [15:0] value;
    int offset;
    bit late;
    call_cycle = ring.cycle;
    read_register(ADDR_DROP + 8'(which), value);
    offset = ring.data_cycle - write_cycle;
    late = (offset >= READ_BOUND);
    log = {log, $sformatf(" %0d:%s=0x%04h", offset, counter_name(which), value)};
    if (late && value !== new_counters[16*which +: 16]) begin
      error($sformatf("%s read 0x%04h %0d ring_clk cycles after the write, the model gives 0x%04h",
                      counter_name(which), value, offset, new_counters[16*which +: 16]));
    end
    if (!late && value !== new_counters[16*which +: 16] && value !== old_counters[16*which +: 16]) begin
      error($sformatf("%s read 0x%04h %0d ring_clk cycles after the write, the model gives 0x%04h before the clear and 0x%04h after",
                      counter_name(which), value, offset, old_counters[16*which +: 16], new_counters[16*which +: 16]));
    end
  endtask

  // Clear with no event in flight, reading back to back before the read bound
  // and then each counter from exactly the bound on
  task automatic clear_quiet(clear_step_t step);
    logic [47:0] old_counters = counters_before(step);
    logic [47:0] new_counters = counters_cleared(step, 0);
    int write_cycle;
    int call_cycle;
    int lead = 0;
    int duration = 0;
    int reads = 0;
    int aligned;
    string log = "";
    drive_events(step);
    expect_counters(old_counters, "counters before the clear");
    write_clear("CLEAR");
    write_cycle = ring.data_cycle;
    repeat (2 * step.setting) @(posedge ring_clk);

    // Read while the next read still leaves room for one taken at the bound
    forever begin
      @(negedge ring_clk);
      if (reads == 1 && duration == 0) begin
        duration = ring.cycle - call_cycle;
      end
      if (reads > 0 && ring.cycle + lead - write_cycle >= READ_BOUND) begin
        break;
      end
      if (reads > 0 && ring.cycle + duration + lead - write_cycle > READ_BOUND) begin
        continue;
      end
      read_after_clear((step.setting + reads) % 3, write_cycle, old_counters, new_counters, log, call_cycle);
      lead = ring.data_cycle - call_cycle;
      reads++;
    end

    aligned = ring.cycle + lead - write_cycle;
    for (int n = 0; n < 3; n++) begin
      read_after_clear((step.setting + n) % 3, write_cycle, old_counters, new_counters, log, call_cycle);
    end
    note($sformatf("reads after the clear (ring_clk cycles after the write):%s", log));
    if (aligned != READ_BOUND) begin
      error($sformatf("bench: the first read at the bound was taken %0d ring_clk cycles after the write", aligned));
    end
  endtask

  // Drops in every clk cycle across the clear
  task automatic clear_window(clear_step_t step);
    realtime write_time;
    drive_events(step);
    expect_counters(counters_before(step), "counters before the window");
    start_window(step.window);
    wait_drops(step.setting);
    write_clear("CLEAR");
    write_time = ring.data_time;
    end_window(step);
    expect_window_clear(step, write_time, "clear across drops");
  endtask

  // Two writes closer together than the clear's bound, with drops throughout
  task automatic clear_twice(clear_step_t step);
    logic [15:0] first_header = ring.header(4'd3, 2'd1, ADDR_CLEAR);
    logic [15:0] reply_header = ring.header(4'd0, 2'd2, ADDR_CLEAR);
    int first;
    drive_events(step);
    expect_counters(counters_before(step), "counters before the writes");
    start_window(step.window);
    wait_drops(WRITE_AFTER_DROPS);
    @(negedge ring_clk);
    first = ring.data_times.size();
    ring.post(first_header, 16'($urandom), reply_header, 16'd0);
    if (step.setting > 0) begin
      while (ring.data_times.size() == first) begin
        @(negedge ring_clk);
      end
      repeat (step.setting) @(negedge ring_clk);
    end
    ring.post(first_header, 16'($urandom), reply_header, 16'd0);
    ring.wait_replies();
    end_window(step);
    note($sformatf("two writes %0d ring_clk cycles apart",
                   ring.data_cycles[first + 1] - ring.data_cycles[first]));
    expect_window_clear(step, ring.data_times[first + 1], "two writes, after the later one");
  endtask

  // ring_rst_n alone, quiet or with drops, with no clear in flight
  task automatic clear_ring_reset(clear_step_t step);
    drive_events(step);
    expect_counters(counters_before(step), "counters before the ring reset");
    if (step.window > 0) begin
      start_window(step.window);
      wait_drops(step.setting);
    end
    assert_ring_reset();
    wait_ring(4);
    release_ring_reset();
    if (step.window > 0) begin
      end_window(step);
    end else begin
      wait_ring(CROSSING);
    end
    ring.expect_read(ADDR_ITER, 16'd16, "ITER_COUNT after the ring reset");
    expect_counters(counters_kept(step), "counters after the ring reset");
    note($sformatf("counters kept through the ring reset, %0d drops during it", step.window));
  endtask

  // ring_rst_n acting at the given ring_clk edge after the write
  task automatic clear_ring_reset_in_flight(clear_step_t step);
    logic [47:0] got;
    realtime write_time;
    realtime pin_time;
    int acting;
    int lost;
    int first;
    drive_events(step);
    expect_counters(counters_before(step), "counters before the write");
    start_window(step.window);
    wait_drops(WRITE_AFTER_DROPS);
    first = ring.data_times.size();
    background_clear();

    // The reset takes effect at the second ring_clk edge after the pin falls
    if (step.setting == 1) begin
      do @(negedge ring_clk); while (!(ring.in_flits == 1 && ring_in_valid));
    end else begin
      while (ring.data_times.size() == first) begin
        @(negedge ring_clk);
      end
      repeat (step.setting - 2) @(posedge ring_clk);
      #(phase() * RING_PERIOD / 2.0);
    end
    pin_time = $realtime;
    ring_rst_n = 1'b0;
    wait (ring.data_times.size() > first || background_done);
    if (ring.data_times.size() == first) begin
      error("bench: the write to CLEAR was not taken before the ring reset");
      return;
    end
    wait_ring(2);
    write_time = ring.data_times[first];
    acting = int'($ceil((pin_time - write_time) / RING_PERIOD)) + 1;
    wait_ring(3);
    release_ring_reset();
    wait (background_done);
    end_window(step);

    read_counters(got);
    lost = lost_drops(step, got);
    if (got === counters_kept(step)) begin
      ring_clears_dropped++;
      note($sformatf("ring reset at ring_clk edge %0d after the write: clear dropped", acting));
      if (acting > CLEAR_LATEST_RING) begin
        error($sformatf("the ring reset acted %0d ring_clk edges after the write, after the clear was sent, and the clear was lost",
                        acting));
      end
    end else if (lost < 0) begin
      error($sformatf("ring reset at ring_clk edge %0d after the write: read %s, which neither one clear nor none gives",
                      acting, counters_text(got)));
    end else begin
      ring_clears_landed++;
      check_clear_edge(write_time, lost, $sformatf("ring reset at ring_clk edge %0d after the write: clear landed", acting));
    end
  endtask

  // The iteration-count handshake sends a word every three ring_clk cycles
  // and every second word rises, so a write taken on the edge of a rising
  // word waits six edges for the next one. A ring reset seven or eight edges
  // after such a write meets the word that carried the clear while it is
  // still held, which must not clear the counters a second time.
  task automatic clear_ring_reset_landed(clear_step_t step);
    logic [47:0] got;
    realtime write_time;
    realtime pin_time;
    realtime middle;
    int call_cycle;
    int lead;
    int lost;
    int rising;
    int target;
    int first;
    int acting;
    drive_events(step);
    expect_counters(counters_before(step), "counters before the first write");

    // Find a rising word from the edge of a first clear
    start_window(step.window);
    wait_drops(WRITE_AFTER_DROPS);
    @(negedge ring_clk);
    call_cycle = ring.cycle;
    write_clear("CLEAR");
    lead = ring.data_cycle - call_cycle;
    write_time = ring.data_time;
    rising = ring.data_cycle;
    end_window(step);
    read_counters(got);
    lost = lost_drops(step, got);
    if (lost <= 0 || lost >= drop_times.size()) begin
      error($sformatf("first clear: read %s, which no clear inside the window gives", counters_text(got)));
      return;
    end
    check_clear_edge(write_time, lost, "first clear");
    middle = (drop_times[lost - 1] + drop_times[lost] + (DROP_LATENCY_MAX - 1) * period_ns) / 2.0;
    rising += int'($floor((middle - write_time) / RING_PERIOD));

    // Take a second write on a later rising word
    start_window(step.window);
    wait_drops(WRITE_AFTER_DROPS);
    @(negedge ring_clk);
    target = ring.cycle + lead;
    target += (6 - (target - rising) % 6) % 6;
    while (ring.cycle + lead < target) begin
      @(negedge ring_clk);
    end
    first = ring.data_times.size();
    background_clear();
    while (ring.data_times.size() == first) begin
      @(negedge ring_clk);
    end
    if (ring.data_cycles[first] != target) begin
      error($sformatf("bench: the second write was taken %0d ring_clk edges after a rising word",
                      ring.data_cycles[first] - target + 6));
    end
    write_time = ring.data_times[first];

    // Reset the ring node while the clear's word is held
    repeat (step.setting - 2) @(posedge ring_clk);
    #(phase() * RING_PERIOD / 2.0);
    pin_time = $realtime;
    ring_rst_n = 1'b0;
    acting = int'($ceil((pin_time - write_time) / RING_PERIOD)) + 1;
    wait_ring(4);
    release_ring_reset();
    wait (background_done);
    end_window(step);
    read_counters(got);
    lost = lost_drops(step, got);
    if (lost < 0) begin
      error($sformatf("ring reset at ring_clk edge %0d after a write on a rising word: read %s, which no single clear gives",
                      acting, counters_text(got)));
    end else begin
      check_clear_edge(write_time, lost, $sformatf("ring reset at ring_clk edge %0d after a write on a rising word",
                                                   acting));
    end
  endtask

  // A write while rst_n is asserted is dropped, and drops from the release count
  task automatic clear_in_core_reset(clear_step_t step);
    drive_events(step);
    expect_counters(counters_before(step), "counters before rst_n");
    #(phase() * period_ns);
    rst_n = 1'b0;
    do @(posedge clk); while (!core_discard);
    @(posedge clk);
    start_window(step.window);
    wait_status_up(1'b0);
    wait_ring(CROSSING);
    expect_counters(counters_zero(step), "counters during rst_n");
    write_clear("CLEAR while rst_n is asserted");
    wait_ring(step.setting);
    release_core_reset();
    end_window(step);
    expect_counters(counters_kept(step), "counters after the release");
    note($sformatf("write dropped, %0d drops after the release counted", drop_times.size()));
  endtask

  // rst_n falling the given ns after the write, low for five ring_clk cycles
  task automatic clear_core_reset_in_flight(clear_step_t step);
    realtime write_time;
    int first;
    drive_events(step);
    expect_counters(counters_before(step), "counters before the write");
    first = ring.data_times.size();
    background_clear();
    while (ring.data_times.size() == first) begin
      #(0.1);
    end
    write_time = ring.data_times[first];
    if (write_time + real'(step.setting) > $realtime) begin
      #(write_time + real'(step.setting) - $realtime);
    end
    rst_n = 1'b0;
    do @(posedge clk); while (!core_discard);
    @(posedge clk);
    start_window(step.window);
    wait_ring(5);
    release_core_reset();
    wait (background_done);
    end_window(step);
    expect_counters(counters_kept(step), $sformatf("counters after rst_n %0d ns after the write", step.setting));
    note($sformatf("rst_n %0d ns after the write, %0d drops after the release counted", step.setting,
                   drop_times.size()));
  endtask

  // Writes to CLEAR: quiet, across drops, in pairs, with either reset and at power-up
  task automatic run_clear();
    int steps;
    clear_step_t step;
    watchdog = 600000;
    sink.set_ready(READY_HIGH);
    wait_clk(1);
    steps = int'(vectors.clear_word(0));
    note($sformatf("%0d steps", steps));
    for (int number = 1; number <= steps; number++) begin
      step = read_clear_step();
      note($sformatf("step %0d of %0d, %s: %0d drops, %0d flagged and %0d clean solutions, %0d window drops, setting %0d",
                     number, steps, step_name(step.kind), step.drops, step.flagged, step.clean, step.window,
                     step.setting));
      if ((step.flags & STEP_ZERO_FIRST) != 0) begin
        zero_counters(step);
      end
      case (step.kind)
        STEP_POWER_UP: clear_power_up(step);
        STEP_QUIET_CLEAR: clear_quiet(step);
        STEP_WINDOW_CLEAR: clear_window(step);
        STEP_TWO_WRITES: clear_twice(step);
        STEP_RING_RESET: clear_ring_reset(step);
        STEP_RING_RESET_CLEAR: clear_ring_reset_in_flight(step);
        STEP_WRITE_IN_RESET: clear_in_core_reset(step);
        STEP_RESET_CLEAR: clear_core_reset_in_flight(step);
        STEP_RING_RESET_LANDED: clear_ring_reset_landed(step);
        default: error($sformatf("bench: step %0d has unknown kind %0d", number, step.kind));
      endcase
    end
    note($sformatf("%0d clears placed from %0.2f to %0.2f ns after their writes; ring reset in flight: %0d landed, %0d dropped",
                   clears_placed, placed_earliest, placed_latest, ring_clears_landed, ring_clears_dropped));
  endtask

  // Wait for the first cycle of in_ready after a core reset
  task automatic wait_in_ready();
    int start = cycle;
    while (in_ready !== 1'b1 && cycle - start < 100) begin
      @(posedge clk);
    end
    if (in_ready !== 1'b1) begin
      error("in_ready still low 100 cycles after the core reset");
    end
  endtask

  // Pause the sender with a frame open behind two whole matrices, and time the
  // second matrix's solution from its in_last while the pause lasts
  task automatic pause_behind(int base, string opened, int open_rows, output int measured);
    int bound = 96 * (iterations_now + 2);
    int accepted;
    wait_source_idle();
    measured = -1;
    if (kept_cycles.size() != 2) begin
      error($sformatf("%0d matrices kept before the pause after %s, expected 2", kept_cycles.size(), opened));
      return;
    end
    accepted = kept_cycles[1];
    if (kept_cycles[1] - kept_cycles[0] != 4 || source.last_accept_cycle - accepted != open_rows) begin
      error($sformatf("rows not taken back to back: in_last in cycles %0d and %0d, last open row in cycle %0d",
                      kept_cycles[0], accepted, source.last_accept_cycle));
    end
    note($sformatf("sender paused after %s, matrix 2 taken in cycle %0d", opened, accepted));

    // Allow two cycles for the scoreboard to close the solution
    while (sink.checked < base + 2 && cycle <= accepted + bound + 2) begin
      @(posedge clk);
    end
    if (sink.checked < base + 2) begin
      error($sformatf("matrix 2 has no solution %0d cycles after its in_last while the sender pauses after %s, the bound is %0d",
                      cycle - accepted, opened, bound));
      return;
    end
    measured = sink.stamps[base + 1] - accepted;
    if (measured > bound) begin
      error($sformatf("matrix 2's solution left %0d cycles after its in_last while the sender paused after %s, the bound is %0d",
                      measured, opened, bound));
    end else begin
      note($sformatf("matrix 2's solution left %0d cycles after its in_last during the pause, the bound is %0d",
                     measured, bound));
    end
  endtask

  // Print the latency of matrix 2 once everything has drained
  task automatic report_late(int base, int measured, int resumed);
    if (measured >= 0 || sink.checked < base + 2 || kept_cycles.size() < 2) begin
      return;
    end
    note($sformatf("matrix 2's solution left %0d cycles after its in_last, %0d cycles after the sender resumed",
                   sink.stamps[base + 1] - kept_cycles[1], sink.stamps[base + 1] - resumed));
  endtask

  // Check the spans of four solutions in a stream offered at full rate
  task automatic check_spans(int first, int count);
    int bound = 96 * iterations_now + 8;
    int largest = 0;
    int largest_at = 0;
    int over = 0;
    int span;
    for (int number = 0; number + 4 < count; number++) begin
      span = sink.stamps[first + number + 4] - sink.stamps[first + number];
      if (span > largest) begin
        largest = span;
        largest_at = number + 1;
      end
      if (span > bound) begin
        over++;
        if (over <= 8) begin
          note($sformatf("solutions %0d to %0d took %0d cycles", number + 1, number + 5, span));
        end
      end
    end
    note($sformatf("largest span of four solutions %0d cycles, from solution %0d to %0d",
                   largest, largest_at, largest_at + 4));
    $display("FIGURE four_solution_span %0d", largest);
    if (over > 0) begin
      error($sformatf("%0d of %0d spans of four solutions exceed %0d cycles, the largest is %0d from solution %0d to %0d",
                      over, count - 4, bound, largest, largest_at, largest_at + 4));
    end
  endtask

  // Frames left open behind whole matrices, then a stream at full rate
  task automatic run_input_pause();
    int count = 128;
    int base;
    int measured;
    int resumed;
    int first;
    watchdog = 100000;
    power_up(16);
    sink.set_ready(READY_HIGH);
    if (vectors.pause_cases == 0) begin
      error("the input pause table holds no cases");
    end

    // Open matrix 3 with its first row
    note("part 1: two matrices and row 1 of a third");
    base = sink.checked;
    wait_in_ready();
    source.push_matrix(vectors.pause_case(0));
    source.push_matrix(vectors.pause_case(1));
    source.push_rows(vectors.pause_case(2), 0, 0);
    pause_behind(base, "row 1 of matrix 3", 1, measured);
    resumed = cycle;
    source.push_rows(vectors.pause_case(2), 1, 3);
    wait_checked(6000);
    report_late(base, measured, resumed);
    check_idle();

    // Open a bad frame of five rows without in_last
    reset_core("before part 2");
    note("part 2: two matrices and five rows of a bad frame");
    base = sink.checked;
    wait_in_ready();
    source.push_matrix(vectors.pause_case(3));
    source.push_matrix(vectors.pause_case(4));
    source.push_frame(5, 0);
    pause_behind(base, "five rows of a bad frame", 5, measured);
    resumed = cycle;
    source.push_frame(1, 1);
    wait_source_idle();
    wait_ring(CROSSING);
    ring.expect_read(ADDR_DROP, 16'd1, "DROP_COUNT after the bad frame");
    wait_checked(6000);
    report_late(base, measured, resumed);
    check_idle();

    // Offer every row as soon as the engine takes it
    reset_core("before part 3");
    note($sformatf("part 3: %0d matrices back to back", count));
    first = sink.checked;
    wait_in_ready();
    for (int n = 0; n < count; n++) begin
      source.push_matrix(vectors.pause_case(5 + n));
    end
    wait_checked(70000);
    if (sink.checked - first == count) begin
      check_spans(first, count);
    end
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
      "clear": run_clear();
      "input_pause": run_input_pause();
      default: error($sformatf("no test named %s", test_name));
    endcase
    finish_run();
  end

endmodule
