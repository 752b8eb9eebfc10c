// Ring node

module evd_ring
  import evd_pkg::*;
(
  // Core side
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 drop_pulse,
  input  logic                 sat_pulse,
  input  logic                 solved_pulse,
  input  logic [SLOTS-1:0]     slot_active,
  input  logic                 array_busy,
  input  logic                 ibuf_has_matrix,
  input  logic                 obuf_has_solution,
  output logic [ITER_BITS-1:0] iter_count,

  // Ring side
  input  logic                 ring_clk,
  input  logic                 ring_rst_n,
  input  logic                 ring_in_valid,
  output logic                 ring_in_ready,
  input  logic [15:0]          ring_in_data,
  output logic                 ring_out_valid,
  input  logic                 ring_out_ready,
  output logic [15:0]          ring_out_data
);

  localparam logic [3:0]  NODE_ADDRESS = 4'd3;
  localparam logic [3:0]  MASTER_ADDRESS = 4'd0;
  localparam logic [1:0]  OP_RESPONSE = 2'd2;
  localparam logic [7:0]  REG_ID = 8'h00;
  localparam logic [7:0]  REG_ITER_COUNT = 8'h01;
  localparam logic [7:0]  REG_STATUS = 8'h02;
  localparam logic [7:0]  REG_DROP_COUNT = 8'h03;
  localparam logic [7:0]  REG_SAT_COUNT = 8'h04;
  localparam logic [7:0]  REG_SOLVED_COUNT = 8'h05;
  localparam logic [7:0]  REG_CLEAR = 8'h06;
  localparam logic [15:0] ID_VALUE = 16'h0E7D;
  localparam int          STATUS_BITS = SLOTS + 3;
  localparam int          SNAPSHOT_BITS = STATUS_BITS + 3 * 16;

  typedef enum logic [1:0] {
    TAKE_HEADER = 2'b00,
    TAKE_DATA   = 2'b01,
    SEND_HEADER = 2'b10,
    SEND_DATA   = 2'b11
  } state_t;

  // Core counters
  logic [15:0] drop_count_q;
  logic [15:0] sat_count_q;
  logic [15:0] solved_count_q;

  // Crossings
  logic [SNAPSHOT_BITS-1:0] core_snapshot;
  logic [SNAPSHOT_BITS-1:0] ring_snapshot;
  logic                     core_alive;
  logic                     snapshot_rst_n;
  logic [STATUS_BITS-1:0]   status_bits;
  logic [15:0]              drop_count;
  logic [15:0]              sat_count;
  logic [15:0]              solved_count;

  // Ring protocol
  state_t                   state_q;
  logic [15:0]              header_q;
  logic [15:0]              data_q;
  logic [ITER_BITS-1:0]     iter_q;
  logic                     take;
  logic                     consume;
  logic                     write_iter;
  logic [ITER_BITS-1:0]     clamped;
  logic [15:0]              read_value;
  logic [15:0]              response;

  // Counter clear
  logic                     write_clear;
  logic                     clear_request_q;
  logic                     held_clear_q;
  logic                     clear_armed_q;
  logic                     clear_q;
  logic                     iter_load;
  logic                     iter_request;
  logic                     iter_request_seen;
  logic                     iter_capture;

  // Count events, saturating except SOLVED_COUNT
  always_ff @(posedge clk) begin
    if (!rst_n | clear_q) begin
      drop_count_q <= 16'd0;
      sat_count_q <= 16'd0;
      solved_count_q <= 16'd0;
    end else begin
      if (drop_pulse & (drop_count_q != 16'hFFFF)) begin
        drop_count_q <= drop_count_q + 16'd1;
      end
      if (sat_pulse & (sat_count_q != 16'hFFFF)) begin
        sat_count_q <= sat_count_q + 16'd1;
      end
      solved_count_q <= solved_count_q + 16'(solved_pulse);
    end
  end

  // Send status and counters to the ring side
  assign core_snapshot = {slot_active, obuf_has_solution, ibuf_has_matrix, array_busy,
                          drop_count_q, sat_count_q, solved_count_q};

  // The snapshot is held in reset while the core is, so it reads 0 until the
  // core sends one taken after its reset. The core's reset state is
  // registered in its own domain first, so that only a flop drives the
  // synchronizer.
  logic core_alive_q;

  always_ff @(posedge clk) begin
    core_alive_q <= rst_n;
  end

  evd_sync #(
    .STAGES(2)
  ) u_core_alive_sync (
    .clk(ring_clk),
    .d(core_alive_q),
    .q(core_alive)
  );

  assign snapshot_rst_n = ring_rst_n & core_alive;

  evd_handshake #(
    .WIDTH(SNAPSHOT_BITS),
    .RESET_VALUE('0)
  ) u_status_handshake (
    .source_clk(clk),
    .source_rst_n(rst_n),
    .source_data(core_snapshot),
    .dest_clk(ring_clk),
    .dest_rst_n(snapshot_rst_n),
    .dest_data(ring_snapshot),
    .source_load(),
    .source_request(),
    .dest_request(),
    .dest_capture()
  );

  assign {status_bits, drop_count, sat_count, solved_count} = ring_snapshot;

  // Send the iteration count to the core
  evd_handshake #(
    .WIDTH(ITER_BITS),
    .RESET_VALUE(ITER_BITS'(ITER_RESET))
  ) u_iter_handshake (
    .source_clk(ring_clk),
    .source_rst_n(ring_rst_n),
    .source_data(iter_q),
    .dest_clk(clk),
    .dest_rst_n(rst_n),
    .dest_data(iter_count),
    .source_load(iter_load),
    .source_request(iter_request),
    .dest_request(iter_request_seen),
    .dest_capture(iter_capture)
  );

  // Hold a clear request until a word sent with a rising request takes it.
  // A ring reset or a core in reset drops the request. These registers have
  // no reset pin, since they are built from spare flops.
  always_ff @(posedge ring_clk) begin
    clear_request_q <= snapshot_rst_n & (write_clear | (clear_request_q & ~(iter_load & ~iter_request)));
  end

  // Carry the request beside the held word, loaded with it and never reset
  always_ff @(posedge ring_clk) begin
    if (iter_load) begin
      held_clear_q <= clear_request_q;
    end
  end

  // Clear on each capture of a rising word with the bit set, once armed. The
  // first capture after a core reset only arms, because it can repeat a word
  // that was captured before the reset.
  always_ff @(posedge clk) begin
    clear_armed_q <= rst_n & (clear_armed_q | iter_capture);
    clear_q <= iter_capture & iter_request_seen & held_clear_q & clear_armed_q;
  end

  // Decode the message
  assign take = ring_in_valid & ring_in_ready;
  assign consume = (header_q[15:12] == NODE_ADDRESS) & ~header_q[11];
  assign write_iter = header_q[10] & (header_q[7:0] == REG_ITER_COUNT);
  assign write_clear = (state_q == TAKE_DATA) & take & consume & header_q[10] & (header_q[7:0] == REG_CLEAR);

  always_comb begin
    if (ring_in_data < 16'(ITER_MIN)) begin
      clamped = ITER_BITS'(ITER_MIN);
    end else if (ring_in_data > 16'(ITER_MAX)) begin
      clamped = ITER_BITS'(ITER_MAX);
    end else begin
      clamped = ring_in_data[ITER_BITS-1:0];
    end
  end

  always_comb begin
    case (header_q[7:0])
      REG_ID: read_value = ID_VALUE;
      REG_ITER_COUNT: read_value = 16'(iter_q);
      REG_STATUS: read_value = 16'({status_bits, core_alive});
      REG_DROP_COUNT: read_value = drop_count;
      REG_SAT_COUNT: read_value = sat_count;
      REG_SOLVED_COUNT: read_value = solved_count;
      default: read_value = 16'd0;
    endcase
  end

  assign response = write_iter ? 16'(clamped) : read_value;

  // Take a message, then send it on or answer it
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      state_q <= TAKE_HEADER;
      header_q <= 16'd0;
      data_q <= 16'd0;
      iter_q <= ITER_BITS'(ITER_RESET);
    end else begin
      case (state_q)
        TAKE_HEADER: begin
          if (take) begin
            header_q <= ring_in_data;
            state_q <= TAKE_DATA;
          end
        end
        TAKE_DATA: begin
          if (take) begin
            if (consume) begin
              header_q <= {MASTER_ADDRESS, OP_RESPONSE, 2'b00, header_q[7:0]};
              data_q <= response;
              if (write_iter) begin
                iter_q <= clamped;
              end
            end else begin
              data_q <= ring_in_data;
            end
            state_q <= SEND_HEADER;
          end
        end
        SEND_HEADER: begin
          if (ring_out_ready) begin
            state_q <= SEND_DATA;
          end
        end
        SEND_DATA: begin
          if (ring_out_ready) begin
            state_q <= TAKE_HEADER;
          end
        end
      endcase
    end
  end

  assign ring_in_ready = ~state_q[1] & ring_rst_n;
  assign ring_out_valid = state_q[1] & ring_rst_n;
  assign ring_out_data = state_q[0] ? data_q : header_q;

endmodule
