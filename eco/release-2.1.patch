diff --git a/rtl/evd_handshake.sv b/rtl/evd_handshake.sv
index db9e890..533f649 100644
--- a/rtl/evd_handshake.sv
+++ b/rtl/evd_handshake.sv
@@ -9,7 +9,13 @@ module evd_handshake #(
   input  logic [WIDTH-1:0] source_data,
   input  logic             dest_clk,
   input  logic             dest_rst_n,
-  output logic [WIDTH-1:0] dest_data
+  output logic [WIDTH-1:0] dest_data,
+
+  // Strobes for a bit carried beside the held word
+  output logic             source_load,
+  output logic             source_request,
+  output logic             dest_request,
+  output logic             dest_capture
 );
 
   logic             request_q;
@@ -38,6 +44,9 @@ module evd_handshake #(
     end
   end
 
+  assign source_load = source_rst_n & source_free;
+  assign source_request = request_q;
+
   // The held word has no reset and only loads outside reset, so a reset of the
   // source alone never changes it while the other side may be capturing it.
   always_ff @(posedge source_clk) begin
@@ -55,6 +64,9 @@ module evd_handshake #(
     .q(request_seen)
   );
 
+  assign dest_request = request_seen;
+  assign dest_capture = dest_rst_n & (request_seen != acknowledge_q);
+
   always_ff @(posedge dest_clk) begin
     if (!dest_rst_n) begin
       acknowledge_q <= 1'b0;
diff --git a/rtl/evd_ring.sv b/rtl/evd_ring.sv
index 0cfa3f1..d036eea 100644
--- a/rtl/evd_ring.sv
+++ b/rtl/evd_ring.sv
@@ -35,6 +35,7 @@ module evd_ring
   localparam logic [7:0]  REG_DROP_COUNT = 8'h03;
   localparam logic [7:0]  REG_SAT_COUNT = 8'h04;
   localparam logic [7:0]  REG_SOLVED_COUNT = 8'h05;
+  localparam logic [7:0]  REG_CLEAR = 8'h06;
   localparam logic [15:0] ID_VALUE = 16'h0E7D;
   localparam int          STATUS_BITS = SLOTS + 3;
   localparam int          SNAPSHOT_BITS = STATUS_BITS + 3 * 16;
@@ -73,9 +74,20 @@ module evd_ring
   logic [15:0]              read_value;
   logic [15:0]              response;
 
+  // Counter clear
+  logic                     write_clear;
+  logic                     clear_request_q;
+  logic                     held_clear_q;
+  logic                     clear_armed_q;
+  logic                     clear_q;
+  logic                     iter_load;
+  logic                     iter_request;
+  logic                     iter_request_seen;
+  logic                     iter_capture;
+
   // Count events, saturating except SOLVED_COUNT
   always_ff @(posedge clk) begin
-    if (!rst_n) begin
+    if (!rst_n | clear_q) begin
       drop_count_q <= 16'd0;
       sat_count_q <= 16'd0;
       solved_count_q <= 16'd0;
@@ -123,7 +135,11 @@ module evd_ring
     .source_data(core_snapshot),
     .dest_clk(ring_clk),
     .dest_rst_n(snapshot_rst_n),
-    .dest_data(ring_snapshot)
+    .dest_data(ring_snapshot),
+    .source_load(),
+    .source_request(),
+    .dest_request(),
+    .dest_capture()
   );
 
   assign {status_bits, drop_count, sat_count, solved_count} = ring_snapshot;
@@ -138,13 +154,40 @@ module evd_ring
     .source_data(iter_q),
     .dest_clk(clk),
     .dest_rst_n(rst_n),
-    .dest_data(iter_count)
+    .dest_data(iter_count),
+    .source_load(iter_load),
+    .source_request(iter_request),
+    .dest_request(iter_request_seen),
+    .dest_capture(iter_capture)
   );
 
+  // Hold a clear request until a word sent with a rising request takes it.
+  // A ring reset or a core in reset drops the request. These registers have
+  // no reset pin, since they are built from spare flops.
+  always_ff @(posedge ring_clk) begin
+    clear_request_q <= snapshot_rst_n & (write_clear | (clear_request_q & ~(iter_load & ~iter_request)));
+  end
+
+  // Carry the request beside the held word, loaded with it and never reset
+  always_ff @(posedge ring_clk) begin
+    if (iter_load) begin
+      held_clear_q <= clear_request_q;
+    end
+  end
+
+  // Clear on each capture of a rising word with the bit set, once armed. The
+  // first capture after a core reset only arms, because it can repeat a word
+  // that was captured before the reset.
+  always_ff @(posedge clk) begin
+    clear_armed_q <= rst_n & (clear_armed_q | iter_capture);
+    clear_q <= iter_capture & iter_request_seen & held_clear_q & clear_armed_q;
+  end
+
   // Decode the message
   assign take = ring_in_valid & ring_in_ready;
   assign consume = (header_q[15:12] == NODE_ADDRESS) & ~header_q[11];
   assign write_iter = header_q[10] & (header_q[7:0] == REG_ITER_COUNT);
+  assign write_clear = (state_q == TAKE_DATA) & take & consume & header_q[10] & (header_q[7:0] == REG_CLEAR);
 
   always_comb begin
     if (ring_in_data < 16'(ITER_MIN)) begin
