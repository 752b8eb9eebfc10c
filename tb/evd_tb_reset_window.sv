// Reset window of one clock domain

module evd_tb_reset_window (
  input  logic clock,
  input  logic reset_n,
  output logic hold_low,
  output logic discard,
  output logic active
);

  // Start both stages high so that the window opens two edges after time 0,
  // as for a design whose synchronizer powers up released.
  logic first = 1'b1;
  logic second = 1'b1;
  logic seen = 1'b0;
  int resets = 0;

  // Mirror the design's two-flop synchronizer
  always @(posedge clock) begin
    first <= reset_n;
    second <= first;
    if (second && !first) begin
      resets <= resets + 1;
    end
    if (!second) begin
      seen <= 1'b1;
    end
  end

  assign hold_low = !second;
  assign discard = second && !first;
  assign active = seen;

endmodule
