// Control outputs through reset

`timescale 1ns / 1ps

module reset_tb;

  localparam real CLK_NS = 1.0;
  localparam real RING_NS = 10.0;
  localparam real RING_DELAY_NS = 3.3;
  localparam real RESET_NS = 80.4;
  localparam int RUN_CYCLES = 3000;
  localparam int SYNC_EDGES = 2;
  localparam int CONTROLS = 5;

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;

  logic        in_ready;
  logic        out_valid;
  logic        out_last;
  logic [63:0] out_data;
  logic        ring_in_ready;
  logic        ring_out_valid;
  logic [15:0] ring_out_data;
  logic [16:0] scan_out;

  logic [CONTROLS-1:0] controls;
  int          unknown [CONTROLS] = '{default: 0};
  real         first_unknown [CONTROLS];

  int          core_edges = 0;
  int          ring_edges = 0;
  int          reset_errors = 0;
  int          checked = 0;

  // Run the clocks at their functional periods, ring_clk offset from clk
  always #(CLK_NS / 2) clk = ~clk;

  initial begin
    #(RING_DELAY_NS);
    forever #(RING_NS / 2) ring_clk = ~ring_clk;
  end

  // Hold functional mode with no traffic and both sinks ready
  evd dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(1'b0),
    .in_ready(in_ready),
    .in_last(1'b0),
    .in_data(64'd0),
    .out_valid(out_valid),
    .out_ready(1'b1),
    .out_last(out_last),
    .out_data(out_data),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(1'b0),
    .ring_in_ready(ring_in_ready),
    .ring_in_data(16'd0),
    .ring_out_valid(ring_out_valid),
    .ring_out_ready(1'b1),
    .ring_out_data(ring_out_data),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(17'd0),
    .scan_out(scan_out)
  );

  // Count rising edges since each reset pin last changed
  always @(posedge clk) core_edges <= core_edges + 1;
  always @(posedge ring_clk) ring_edges <= ring_edges + 1;
  always @(rst_n) core_edges = 0;
  always @(ring_rst_n) ring_edges = 0;

  // Require the handshake outputs low once the synchronized reset has acted
  function automatic void in_reset(string name, logic value);
    if (value === 1'b0) return;
    reset_errors++;
    if (reset_errors <= 10) $display("RESET FAIL at %0.1f ns: %s is %b in reset", $realtime, name, value);
  endfunction

  always @(negedge clk) begin
    if (!rst_n && core_edges >= SYNC_EDGES) begin
      in_reset("in_ready", in_ready);
      in_reset("out_valid", out_valid);
    end
    if (!ring_rst_n && ring_edges >= SYNC_EDGES) begin
      in_reset("ring_in_ready", ring_in_ready);
      in_reset("ring_out_valid", ring_out_valid);
    end
  end

  // Record every control output that is unknown after release. scan_out is
  // left out, because it shows the last flop of its chain and is defined in
  // scan shift only
  assign controls = {ring_out_valid, ring_in_ready, out_last, out_valid, in_ready};

  function automatic string control_name(int index);
    case (index)
      0: return "in_ready";
      1: return "out_valid";
      2: return "out_last";
      3: return "ring_in_ready";
      default: return "ring_out_valid";
    endcase
  endfunction

  always @(negedge clk) begin
    if (rst_n && ring_rst_n) begin
      checked++;
      for (int index = 0; index < CONTROLS; index++) begin
        if (!$isunknown(controls[index])) continue;
        if (unknown[index] == 0) first_unknown[index] = $realtime;
        unknown[index]++;
      end
    end
  end

  initial begin
    int failed;

    failed = 0;
    // Release both resets between the edges of both clocks
    $display("RESET both resets low for %0.1f ns", RESET_NS);
    #(RESET_NS);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;

    $display("RESET released at %0.1f ns, running %0d clk cycles idle", $realtime, RUN_CYCLES);
    repeat (RUN_CYCLES) @(posedge clk);
    @(negedge clk);

    for (int index = 0; index < CONTROLS; index++) begin
      if (unknown[index] == 0) continue;
      failed++;
      $display("RESET FAIL %s unknown in %0d of %0d cycles after release, first at %0.1f ns",
               control_name(index), unknown[index], checked, first_unknown[index]);
    end
    if (reset_errors != 0) $display("RESET FAIL %0d handshake samples not low in reset", reset_errors);

    if (failed == 0 && reset_errors == 0 && checked > 0) begin
      $display("RESET PASS %0d cycles after release with every control output known", checked);
    end else begin
      $display("RESET FAIL %0d control outputs unknown after release", failed);
      $error("control outputs unknown after reset or high in reset");
    end
    $finish;
  end

endmodule
