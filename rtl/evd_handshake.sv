// Toggle handshake with held data

module evd_handshake #(
  parameter int               WIDTH = 8,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             source_clk,
  input  logic             source_rst_n,
  input  logic [WIDTH-1:0] source_data,
  input  logic             dest_clk,
  input  logic             dest_rst_n,
  output logic [WIDTH-1:0] dest_data,

  // Strobes for a bit carried beside the held word
  output logic             source_load,
  output logic             source_request,
  output logic             dest_request,
  output logic             dest_capture
);

  logic             request_q;
  logic [WIDTH-1:0] held_q;
  logic             acknowledge_seen;
  logic             acknowledge_q;
  logic             request_seen;
  logic             source_free;

  // Send the next word as soon as the last one is acknowledged
  evd_sync #(
    .STAGES(2)
  ) u_acknowledge_sync (
    .clk(source_clk),
    .d(acknowledge_q),
    .q(acknowledge_seen)
  );

  assign source_free = acknowledge_seen == request_q;

  always_ff @(posedge source_clk) begin
    if (!source_rst_n) begin
      request_q <= 1'b0;
    end else if (source_free) begin
      request_q <= ~request_q;
    end
  end

  assign source_load = source_rst_n & source_free;
  assign source_request = request_q;

  // The held word has no reset and only loads outside reset, so a reset of the
  // source alone never changes it while the other side may be capturing it.
  always_ff @(posedge source_clk) begin
    if (source_rst_n & source_free) begin
      held_q <= source_data;
    end
  end

  // Capture each new word and acknowledge it
  evd_sync #(
    .STAGES(2)
  ) u_request_sync (
    .clk(dest_clk),
    .d(request_q),
    .q(request_seen)
  );

  assign dest_request = request_seen;
  assign dest_capture = dest_rst_n & (request_seen != acknowledge_q);

  always_ff @(posedge dest_clk) begin
    if (!dest_rst_n) begin
      acknowledge_q <= 1'b0;
      dest_data <= RESET_VALUE;
    end else if (request_seen != acknowledge_q) begin
      acknowledge_q <= request_seen;
      dest_data <= held_q;
    end
  end

endmodule
