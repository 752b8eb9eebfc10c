// Scan shift testbench

`timescale 1ns / 1ps

module scan_tb;
  import scan_chains_pkg::*;

  localparam real PERIOD_NS = 10.0;
  localparam int LEAD = 8;
  localparam int TAIL = 40;
  localparam int CYCLES = LONGEST + LEAD + CHAINS + TAIL;

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic [16:0] scan_in = 'x;
  logic [16:0] scan_out;
  logic        observed [CHAINS][CYCLES];

  logic        in_ready;
  logic        out_valid;
  logic        out_last;
  logic [63:0] out_data;
  logic        ring_in_ready;
  logic        ring_out_valid;
  logic [15:0] ring_out_data;

  // Run both clocks at the shift period
  always #(PERIOD_NS / 2) clk = ~clk;
  always #(PERIOD_NS / 2) ring_clk = ~ring_clk;

  // Hold shift mode with both resets released and the functional inputs idle
  evd dut (
    .clk(clk),
    .rst_n(1'b1),
    .in_valid(1'b0),
    .in_ready(in_ready),
    .in_last(1'b0),
    .in_data(64'd0),
    .out_valid(out_valid),
    .out_ready(1'b0),
    .out_last(out_last),
    .out_data(out_data),
    .ring_clk(ring_clk),
    .ring_rst_n(1'b1),
    .ring_in_valid(1'b0),
    .ring_in_ready(ring_in_ready),
    .ring_in_data(16'd0),
    .ring_out_valid(ring_out_valid),
    .ring_out_ready(1'b0),
    .ring_out_data(ring_out_data),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Send zeros, a lone one, then 0011 repeated. The lone one enters one cycle later on each chain, so that
  // a link crossed between two chains of equal length moves it.
  function automatic logic stimulus(int chain, int cycle);
    int start = LEAD + chain;
    if (cycle < start) return 1'b0;
    if (cycle == start) return 1'b1;
    return ((cycle - start - 1) % 4) >= 2;
  endfunction

  // Sample each scan output, then drive the next bit, at the falling edge of the chain's clock
  task automatic shift_domain(input bit ring);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      if (ring) @(negedge ring_clk);
      else @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (RING[chain] != ring) continue;
        observed[chain][cycle] = scan_out[SCAN_OUT[chain]];
        scan_in[SCAN_IN[chain]] = stimulus(chain, cycle);
      end
    end
  endtask

  // Compare one chain's output with its input, delayed by the length and inverted by the parity
  function automatic bit check_chain(int chain);
    int first_known = -1;
    int marker = -1;
    int measured;
    int mismatches = 0;
    int first_mismatch = -1;
    logic parity;
    logic expected;
    string clock_name = RING[chain] ? "ring_clk" : "clk";

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      if (!$isunknown(observed[chain][cycle])) begin
        first_known = cycle;
        break;
      end
    end
    if (first_known < 0) begin
      $display("SCAN FAIL chain %0d: scan_out[%0d] never known in %0d cycles", chain, SCAN_OUT[chain], CYCLES);
      return 1'b0;
    end

    parity = observed[chain][first_known];
    for (int cycle = first_known + 1; cycle < CYCLES; cycle++) begin
      if (observed[chain][cycle] !== parity) begin
        marker = cycle;
        break;
      end
    end
    if (marker < 0) begin
      $display("SCAN FAIL chain %0d: the lone one never reached scan_out[%0d]", chain, SCAN_OUT[chain]);
      return 1'b0;
    end
    measured = marker - (LEAD + chain);

    for (int cycle = LENGTH[chain]; cycle < CYCLES; cycle++) begin
      expected = stimulus(chain, cycle - LENGTH[chain]) ^ INVERTING[chain];
      if (observed[chain][cycle] !== expected) begin
        if (first_mismatch < 0) first_mismatch = cycle;
        mismatches++;
      end
    end

    $display("SCAN chain %0d on %s: length %0d (report %0d), %s (report %s), first known output at cycle %0d",
             chain, clock_name, measured, LENGTH[chain], parity ? "inverting" : "direct",
             INVERTING[chain] ? "inverting" : "direct", first_known);
    if (measured != LENGTH[chain] || parity !== INVERTING[chain] || mismatches != 0) begin
      if (mismatches != 0) begin
        $display("SCAN FAIL chain %0d: %0d of %0d bits differ, first at cycle %0d", chain, mismatches,
                 CYCLES - LENGTH[chain], first_mismatch);
      end else begin
        $display("SCAN FAIL chain %0d: length or parity differs from the report", chain);
      end
      return 1'b0;
    end
    return 1'b1;
  endfunction

  initial begin
    int failed;

    failed = 0;
    $display("SCAN shifting %0d chains for %0d cycles at %0.1f ns", CHAINS, CYCLES, PERIOD_NS);

    fork
      shift_domain(1'b0);
      shift_domain(1'b1);
    join

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!check_chain(chain)) failed++;
    end

    if (failed == 0) begin
      $display("SCAN PASS %0d chains", CHAINS);
    end else begin
      $display("SCAN FAIL %0d of %0d chains", failed, CHAINS);
      $error("scan shift failed");
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #(PERIOD_NS * (CYCLES + 100));
    $display("SCAN FAIL timeout");
    $fatal(1, "scan shift timed out");
  end

endmodule
