// Feedback buffer read counts

package evd_tb_reads_pkg;

  localparam int R_BUFFER = 0;
  localparam int Q_BUFFER = 1;
  localparam int V_BUFFER = 2;

  int reads [3] = '{0, 0, 0};
  int unknown [3] = '{0, 0, 0};
  int probes [3] = '{0, 0, 0};

endpackage

// Count the reads of one register-file macro at its own read clock
module evd_tb_read_probe (
  input logic clock,
  input logic enable
);

  int buffer = -1;

  // Tell the buffer by its instance name, which a flat netlist keeps
  function automatic bit contains(string text, string part);
    for (int start = 0; start + part.len() <= text.len(); start++) begin
      if (text.substr(start, start + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  initial begin
    string path = $sformatf("%m");
    if (contains(path, "u_rbuf")) begin
      buffer = evd_tb_reads_pkg::R_BUFFER;
    end else if (contains(path, "u_qbuf")) begin
      buffer = evd_tb_reads_pkg::Q_BUFFER;
    end else if (contains(path, "u_vbuf")) begin
      buffer = evd_tb_reads_pkg::V_BUFFER;
    end else begin
      $error("feedback reads: no buffer is named in %s", path);
    end
    if (buffer >= 0) begin
      evd_tb_reads_pkg::probes[buffer]++;
    end
  end

  always @(posedge clock) begin
    if (buffer >= 0) begin
      if ($isunknown(enable)) begin
        evd_tb_reads_pkg::unknown[buffer]++;
      end else if (enable) begin
        evd_tb_reads_pkg::reads[buffer]++;
      end
    end
  end

endmodule

bind fakeregfile_64x64 evd_tb_read_probe read_probe (
  .clock  (rclk),
  .enable (ren_in)
);

module evd_tb_reads (
  input logic clock,
  input logic hold_low,
  input logic discard
);

  import evd_tb_reads_pkg::*;

  int errors = 0;
  int checks = 0;
  int reads_at_reset [3] = '{0, 0, 0};
  int unknown_at_reset [3] = '{0, 0, 0};

  task automatic error(string message);
    errors++;
    $error("%t feedback reads: %s", $realtime, message);
  endtask

  // Restart the counts while the core is in reset. Take them at the falling
  // edge, clear of the macros' read clocks.
  always @(negedge clock) begin
    if (hold_low || discard) begin
      reads_at_reset = reads;
      unknown_at_reset = unknown;
    end
  end

  // Compare the counts since reset with the solutions read out since reset.
  // Where a solution matched the model at two counts, low and high differ and
  // the Q buffer's count picks the total, which then fixes the other two.
  task automatic check(int solutions, int low, int high);
    int r_reads = reads[R_BUFFER] - reads_at_reset[R_BUFFER];
    int q_reads = reads[Q_BUFFER] - reads_at_reset[Q_BUFFER];
    int v_reads = reads[V_BUFFER] - reads_at_reset[V_BUFFER];
    int iterations = (low == high) ? low : q_reads / 20;
    int r_expected;
    int q_expected;
    int v_expected;
    checks++;

    if (probes[R_BUFFER] != 1 || probes[Q_BUFFER] != 1 || probes[V_BUFFER] != 1) begin
      error($sformatf("found %0d R, %0d Q and %0d V buffer macros, expected one of each",
                      probes[R_BUFFER], probes[Q_BUFFER], probes[V_BUFFER]));
    end
    for (int buffer = 0; buffer < 3; buffer++) begin
      if (unknown[buffer] != unknown_at_reset[buffer]) begin
        error($sformatf("buffer %0d (R, Q, V) had an unknown read enable at %0d read clocks",
                        buffer, unknown[buffer] - unknown_at_reset[buffer]));
      end
    end

    if (iterations < low || iterations > high) begin
      iterations = low;
    end
    r_expected = 8 * iterations - 4 * solutions;
    q_expected = 20 * iterations;
    v_expected = 16 * iterations + 4 * solutions;

    $display("%t feedback reads: %0d solutions, %0d iterations, R %0d of %0d, Q %0d of %0d, V %0d of %0d",
             $realtime, solutions, iterations, r_reads, r_expected, q_reads, q_expected, v_reads, v_expected);
    if (r_reads != r_expected) begin
      error($sformatf("R buffer read %0d times, expected %0d", r_reads, r_expected));
    end
    if (q_reads != q_expected) begin
      error($sformatf("Q buffer read %0d times, expected %0d", q_reads, q_expected));
    end
    if (v_reads != v_expected) begin
      error($sformatf("V buffer read %0d times, expected %0d", v_reads, v_expected));
    end
  endtask

endmodule
