// Ring master

module evd_tb_ring (
  input  logic        clock,
  input  logic        hold_low,
  input  logic        discard,
  input  logic        active,
  output logic        ring_in_valid,
  input  logic        ring_in_ready,
  output logic [15:0] ring_in_data,
  input  logic        ring_out_valid,
  output logic        ring_out_ready,
  input  logic [15:0] ring_out_data
);

  localparam logic [3:0] NODE = 4'd3;
  localparam logic [3:0] MASTER = 4'd0;
  localparam logic [1:0] READ = 2'd0;
  localparam logic [1:0] WRITE = 2'd1;
  localparam logic [1:0] RESPONSE = 2'd2;
  localparam int TIMEOUT = 400;

  typedef struct packed {
    logic [15:0] header;
    logic [15:0] data;
    logic        check_data;
  } reply_t;

  logic [15:0] outbox [$];
  reply_t expected [$];
  int taken_flits = 0;
  int in_flits = 0;
  int owed_flits = 0;
  int out_flit = 0;
  int replies = 0;
  int generation = 0;
  logic [15:0] reply_data = '0;

  int errors = 0;
  int messages = 0;
  int ready_percent = 100;

  // Edges that took each data flit, and that of the last message sent
  int cycle = 0;
  int data_cycles [$];
  realtime data_times [$];
  int data_cycle = 0;
  realtime data_time = 0.0;

  logic        stalled = 1'b0;
  logic [15:0] held_data = '0;

  initial begin
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    ring_out_ready = 1'b0;
  end

  task automatic error(string message);
    errors++;
    $display("ERROR %t ring: %s", $realtime, message);
  endtask

  // Drive the incoming link and check both links at every edge
  always @(posedge clock) begin
    cycle <= cycle + 1;

    if (hold_low && (ring_in_ready !== 1'b0 || ring_out_valid !== 1'b0)) begin
      error($sformatf("ring_in_ready %b ring_out_valid %b while the ring node is in reset",
                      ring_in_ready, ring_out_valid));
    end

    if (active && !hold_low) begin
      if ($isunknown({ring_in_ready, ring_out_valid}) || (ring_out_valid && $isunknown(ring_out_data))) begin
        error($sformatf("unknown output: ring_in_ready %b ring_out_valid %b ring_out_data %h",
                        ring_in_ready, ring_out_valid, ring_out_data));
      end
      if (stalled && (ring_out_valid !== 1'b1 || ring_out_data !== held_data)) begin
        error($sformatf("flit 0x%04h changed before it was taken: valid %b data 0x%04h",
                        held_data, ring_out_valid, ring_out_data));
      end

      // Incoming flits
      if (ring_in_valid && ring_in_ready === 1'b1) begin
        if (owed_flits > 0) begin
          error($sformatf("flit 0x%04h taken while %0d outgoing flits were still owed", ring_in_data, owed_flits));
        end
        void'(outbox.pop_front());
        taken_flits++;
        in_flits++;
        if (in_flits == 2) begin
          in_flits = 0;
          owed_flits += 2;
          data_cycles.push_back(cycle);
          data_times.push_back($realtime);
        end
      end

      // Outgoing flits
      if (ring_out_valid === 1'b1 && ring_out_ready) begin
        if (expected.size() == 0 || owed_flits == 0) begin
          error($sformatf("flit 0x%04h sent with no message outstanding", ring_out_data));
        end else begin
          if (out_flit == 0 && ring_out_data !== expected[0].header) begin
            error($sformatf("header 0x%04h, expected 0x%04h", ring_out_data, expected[0].header));
          end
          if (out_flit == 1 && expected[0].check_data && ring_out_data !== expected[0].data) begin
            error($sformatf("data flit 0x%04h after header 0x%04h, expected 0x%04h",
                            ring_out_data, expected[0].header, expected[0].data));
          end
          owed_flits--;
          if (out_flit == 1) begin
            reply_data = ring_out_data;
            void'(expected.pop_front());
            replies++;
            out_flit = 0;
          end else begin
            out_flit = 1;
          end
        end
      end
    end

    stalled <= active && !hold_low && !discard && ring_out_valid === 1'b1 && !ring_out_ready;
    held_data <= ring_out_data;

    if (discard) begin
      outbox.delete();
      expected.delete();
      in_flits = 0;
      owed_flits = 0;
      out_flit = 0;
      generation++;
    end

    // Offer the next flit, holding each until it is taken
    if (outbox.size() > 0) begin
      ring_in_valid <= 1'b1;
      ring_in_data <= outbox[0];
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_data <= '0;
    end
    ring_out_ready <= ($urandom_range(99) < ready_percent);
  end

  task automatic set_ready(int percent);
    ready_percent = percent;
  endtask

  // Queue one flit and wait until it is taken
  task automatic send_flit(logic [15:0] flit, output bit taken);
    int start = generation;
    int target = taken_flits + outbox.size() + 1;
    outbox.push_back(flit);
    taken = 1'b0;
    for (int n = 0; n < TIMEOUT && generation == start; n++) begin
      @(posedge clock);
      if (taken_flits >= target) begin
        taken = 1'b1;
        break;
      end
    end
    if (!taken && generation == start) begin
      error($sformatf("flit 0x%04h not taken within %0d cycles", flit, TIMEOUT));
    end
  endtask

  // Send a message and wait for the two flits that answer it
  task automatic message(logic [15:0] head, logic [15:0] data, logic [15:0] reply, output logic [15:0] value,
                         output bit lost);
    int start;
    int target;
    bit taken;
    start = generation;
    target = replies + expected.size() + 1;
    value = '0;
    expected.push_back({reply, 16'h0000, 1'b0});
    messages++;
    send_flit(head, taken);
    if (taken && generation == start) begin
      send_flit(data, taken);
    end
    if (taken && generation == start) begin
      data_cycle = data_cycles[$];
      data_time = data_times[$];
    end
    for (int n = 0; n < TIMEOUT && taken && generation == start && replies < target; n++) begin
      @(posedge clock);
    end
    lost = (generation != start);
    if (!lost && replies < target) begin
      error($sformatf("no answer to message 0x%04h 0x%04h within %0d cycles", head, data, TIMEOUT));
    end
    value = reply_data;
  endtask

  function automatic logic [15:0] header(logic [3:0] node, logic [1:0] opcode, logic [7:0] address);
    return {node, opcode, 2'b00, address};
  endfunction

  task automatic read(logic [7:0] address, output logic [15:0] value, output bit lost);
    message(header(NODE, READ, address), 16'($urandom), header(MASTER, RESPONSE, address), value, lost);
  endtask

  // Read a register and compare the bits under mask
  task automatic expect_read(logic [7:0] address, logic [15:0] value, string name, logic [15:0] mask = 16'hFFFF);
    logic [15:0] got;
    bit lost;
    read(address, got, lost);
    if (!lost && (got & mask) !== (value & mask)) begin
      error($sformatf("%s read 0x%04h, expected 0x%04h under mask 0x%04h", name, got, value, mask));
    end
  endtask

  // Write a register and compare the answer
  task automatic expect_write(logic [7:0] address, logic [15:0] data, logic [15:0] answer, string name);
    logic [15:0] got;
    bit lost;
    message(header(NODE, WRITE, address), data, header(MASTER, RESPONSE, address), got, lost);
    if (!lost && got !== answer) begin
      error($sformatf("%s write of 0x%04h answered 0x%04h, expected 0x%04h", name, data, got, answer));
    end
  endtask

  // Send a message that the node must pass on unchanged
  task automatic forward(logic [15:0] head, logic [15:0] data);
    logic [15:0] got;
    bit lost;
    message(head, data, head, got, lost);
    if (!lost && got !== data) begin
      error($sformatf("message 0x%04h passed on with data 0x%04h, expected 0x%04h", head, got, data));
    end
  endtask

  // Queue a message and its reply without waiting, so that messages follow back to back
  task automatic post(logic [15:0] head, logic [15:0] data, logic [15:0] reply, logic [15:0] answer);
    expected.push_back({reply, answer, 1'b1});
    outbox.push_back(head);
    outbox.push_back(data);
    messages++;
  endtask

  // Wait until every posted message has been answered
  task automatic wait_replies();
    int start = generation;
    for (int n = 0; n < 8 * TIMEOUT && generation == start && (expected.size() > 0 || outbox.size() > 0); n++) begin
      @(posedge clock);
    end
    if (expected.size() > 0 || outbox.size() > 0) begin
      error($sformatf("%0d answers still owed", expected.size()));
    end
  endtask

  function automatic bit owes_reply();
    return ring_out_valid === 1'b1 && owed_flits > 0;
  endfunction

endmodule
