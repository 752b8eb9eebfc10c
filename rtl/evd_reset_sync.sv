// Reset synchronizer

module evd_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_sync
);

  logic synchronized_n;

  // Synchronize assertion and release
  evd_sync #(
    .STAGES(2)
  ) u_sync (
    .clk(clk),
    .d(rst_n),
    .q(synchronized_n)
  );

  // Bypass in test mode
  assign rst_n_sync = test_mode ? rst_n : synchronized_n;

endmodule
