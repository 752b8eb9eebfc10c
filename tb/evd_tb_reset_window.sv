// Reset window of one clock domain

module evd_tb_reset_window (
  input  logic clock,
  input  logic reset_n,
  input  logic bypass,
  output logic hold_low,
  output logic discard,
  output logic active
);

  // Start both stages high so that the window opens two edges after time 0,
  // as for a design whose synchronizer powers up released.
  logic first = 1'b1;
  logic second = 1'b1;
  logic seen = 1'b0;

  // Open the window one edge early with +early_window. This is a bad input
  // for the random-start runs, which must then fail.
  initial begin
    if ($test$plusargs("early_window")) begin
      first = 1'b0;
    end
  end

  // Mirror the design's two-flop synchronizer
  always @(posedge clock) begin
    first <= reset_n;
    second <= first;
    if (hold_low) begin
      seen <= 1'b1;
    end
  end

  // With the synchronizers bypassed the pin itself resets the domain
  assign hold_low = bypass ? !reset_n : !second;
  assign discard = bypass ? first && !reset_n : second && !first;
  assign active = seen;

endmodule
