// Reset synchronizer

module evd_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_sync
);

  logic synchronized_n;
  logic functional_mode;

  // Synchronize assertion and release
  evd_sync #(
    .STAGES(2)
  ) u_sync (
    .clk(clk),
    .d(rst_n),
    .q(synchronized_n)
  );

  // Bypass in test mode. The select is built from kit cells, because a
  // mapped mux may gain the redundant term rst_n & synchronized_n, which
  // case analysis on test_mode does not cut, and rst_n would then time
  // into every reset flop at the core clock.
  INVx1_ASAP7_75t_R u_mode_inverter (
    .A(test_mode),
    .Y(functional_mode)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1(test_mode),
    .A2(rst_n),
    .B1(functional_mode),
    .B2(synchronized_n),
    .Y(rst_n_sync)
  );

endmodule
