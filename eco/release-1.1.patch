diff --git a/rtl/evd.sv b/rtl/evd.sv
index 8db7d47..6715f97 100644
--- a/rtl/evd.sv
+++ b/rtl/evd.sv
@@ -88,6 +88,7 @@ module evd
   logic [TAG_BITS-1:0] fin_tag;
   logic [2:0]          fin_index;
   logic [63:0]         fin_data;
+  logic [3:0]          array_saturation;
   logic                fin_saturated;
   logic                obuf_has_solution;
   logic                solved_pulse;
@@ -176,7 +177,8 @@ module evd
     .sum_slot(sum_slot),
     .diag_out(diag_out),
     .diag_valid(diag_valid),
-    .diag_slot(diag_slot)
+    .diag_slot(diag_slot),
+    .saturation(array_saturation)
   );
 
   evd_rescale u_rescale (
@@ -195,6 +197,7 @@ module evd
     .sum_valid(sum_valid),
     .diag_out(diag_out),
     .diag_valid(diag_valid),
+    .array_saturation(array_saturation),
     .factor_mantissa(factor_mantissa),
     .factor_exponent(factor_exponent),
     .q_factor_mantissa(q_factor_mantissa),
diff --git a/rtl/evd_array.sv b/rtl/evd_array.sv
index bba7cf5..5f0b452 100644
--- a/rtl/evd_array.sv
+++ b/rtl/evd_array.sv
@@ -22,7 +22,8 @@ module evd_array
   output logic [3:0][1:0]               sum_slot,
   output logic [3:0][U_BITS-1:0]        diag_out,
   output logic [3:0]                    diag_valid,
-  output logic [3:0][1:0]               diag_slot
+  output logic [3:0][1:0]               diag_slot,
+  output logic [3:0]                    saturation
 );
 
   // Connect the cells
@@ -105,6 +106,48 @@ module evd_array
   logic                       ic34_sum_valid;
   logic [1:0]                 ic34_sum_slot;
 
+  // Saturation events of each cell
+  logic                       bc1_saturation_valid;
+  logic [1:0]                 bc1_saturation_slot;
+  logic                       bc1_u_saturation_valid;
+  logic [1:0]                 bc1_u_saturation_slot;
+  logic                       bc2_saturation_valid;
+  logic [1:0]                 bc2_saturation_slot;
+  logic                       bc2_u_saturation_valid;
+  logic [1:0]                 bc2_u_saturation_slot;
+  logic                       bc3_saturation_valid;
+  logic [1:0]                 bc3_saturation_slot;
+  logic                       bc3_u_saturation_valid;
+  logic [1:0]                 bc3_u_saturation_slot;
+  logic                       bc4_saturation_valid;
+  logic [1:0]                 bc4_saturation_slot;
+  logic                       bc4_u_saturation_valid;
+  logic [1:0]                 bc4_u_saturation_slot;
+  logic                       ic12_saturation_valid;
+  logic [1:0]                 ic12_saturation_slot;
+  logic                       ic12_u_saturation_valid;
+  logic [1:0]                 ic12_u_saturation_slot;
+  logic                       ic13_saturation_valid;
+  logic [1:0]                 ic13_saturation_slot;
+  logic                       ic13_u_saturation_valid;
+  logic [1:0]                 ic13_u_saturation_slot;
+  logic                       ic14_saturation_valid;
+  logic [1:0]                 ic14_saturation_slot;
+  logic                       ic14_u_saturation_valid;
+  logic [1:0]                 ic14_u_saturation_slot;
+  logic                       ic23_saturation_valid;
+  logic [1:0]                 ic23_saturation_slot;
+  logic                       ic23_u_saturation_valid;
+  logic [1:0]                 ic23_u_saturation_slot;
+  logic                       ic24_saturation_valid;
+  logic [1:0]                 ic24_saturation_slot;
+  logic                       ic24_u_saturation_valid;
+  logic [1:0]                 ic24_u_saturation_slot;
+  logic                       ic34_saturation_valid;
+  logic [1:0]                 ic34_saturation_slot;
+  logic                       ic34_u_saturation_valid;
+  logic [1:0]                 ic34_u_saturation_slot;
+
   // Array row 0
 
   evd_boundary_cell #(
@@ -132,7 +175,11 @@ module evd_array
     .sum_slot(),
     .diag_valid(diag_valid[0]),
     .diag_data(diag_out[0]),
-    .diag_slot(diag_slot[0])
+    .diag_slot(diag_slot[0]),
+    .saturation_valid(bc1_saturation_valid),
+    .saturation_slot(bc1_saturation_slot),
+    .u_saturation_valid(bc1_u_saturation_valid),
+    .u_saturation_slot(bc1_u_saturation_slot)
   );
 
   evd_internal_cell #(
@@ -158,7 +205,11 @@ module evd_array
     .east_k(ic12_east_k),
     .east_sum(ic12_east_sum),
     .sum_valid(),
-    .sum_slot()
+    .sum_slot(),
+    .saturation_valid(ic12_saturation_valid),
+    .saturation_slot(ic12_saturation_slot),
+    .u_saturation_valid(ic12_u_saturation_valid),
+    .u_saturation_slot(ic12_u_saturation_slot)
   );
 
   evd_internal_cell #(
@@ -184,7 +235,11 @@ module evd_array
     .east_k(ic13_east_k),
     .east_sum(ic13_east_sum),
     .sum_valid(),
-    .sum_slot()
+    .sum_slot(),
+    .saturation_valid(ic13_saturation_valid),
+    .saturation_slot(ic13_saturation_slot),
+    .u_saturation_valid(ic13_u_saturation_valid),
+    .u_saturation_slot(ic13_u_saturation_slot)
   );
 
   evd_internal_cell #(
@@ -210,7 +265,11 @@ module evd_array
     .east_k(ic14_east_k),
     .east_sum(ic14_east_sum),
     .sum_valid(ic14_sum_valid),
-    .sum_slot(ic14_sum_slot)
+    .sum_slot(ic14_sum_slot),
+    .saturation_valid(ic14_saturation_valid),
+    .saturation_slot(ic14_saturation_slot),
+    .u_saturation_valid(ic14_u_saturation_valid),
+    .u_saturation_slot(ic14_u_saturation_slot)
   );
 
   // Array row 1
@@ -240,7 +299,11 @@ module evd_array
     .sum_slot(),
     .diag_valid(diag_valid[1]),
     .diag_data(diag_out[1]),
-    .diag_slot(diag_slot[1])
+    .diag_slot(diag_slot[1]),
+    .saturation_valid(bc2_saturation_valid),
+    .saturation_slot(bc2_saturation_slot),
+    .u_saturation_valid(bc2_u_saturation_valid),
+    .u_saturation_slot(bc2_u_saturation_slot)
   );
 
   evd_internal_cell #(
@@ -266,7 +329,11 @@ module evd_array
     .east_k(ic23_east_k),
     .east_sum(ic23_east_sum),
     .sum_valid(),
-    .sum_slot()
+    .sum_slot(),
+    .saturation_valid(ic23_saturation_valid),
+    .saturation_slot(ic23_saturation_slot),
+    .u_saturation_valid(ic23_u_saturation_valid),
+    .u_saturation_slot(ic23_u_saturation_slot)
   );
 
   evd_internal_cell #(
@@ -292,7 +359,11 @@ module evd_array
     .east_k(ic24_east_k),
     .east_sum(ic24_east_sum),
     .sum_valid(ic24_sum_valid),
-    .sum_slot(ic24_sum_slot)
+    .sum_slot(ic24_sum_slot),
+    .saturation_valid(ic24_saturation_valid),
+    .saturation_slot(ic24_saturation_slot),
+    .u_saturation_valid(ic24_u_saturation_valid),
+    .u_saturation_slot(ic24_u_saturation_slot)
   );
 
   // Array row 2
@@ -322,7 +393,11 @@ module evd_array
     .sum_slot(),
     .diag_valid(diag_valid[2]),
     .diag_data(diag_out[2]),
-    .diag_slot(diag_slot[2])
+    .diag_slot(diag_slot[2]),
+    .saturation_valid(bc3_saturation_valid),
+    .saturation_slot(bc3_saturation_slot),
+    .u_saturation_valid(bc3_u_saturation_valid),
+    .u_saturation_slot(bc3_u_saturation_slot)
   );
 
   evd_internal_cell #(
@@ -348,7 +423,11 @@ module evd_array
     .east_k(ic34_east_k),
     .east_sum(ic34_east_sum),
     .sum_valid(ic34_sum_valid),
-    .sum_slot(ic34_sum_slot)
+    .sum_slot(ic34_sum_slot),
+    .saturation_valid(ic34_saturation_valid),
+    .saturation_slot(ic34_saturation_slot),
+    .u_saturation_valid(ic34_u_saturation_valid),
+    .u_saturation_slot(ic34_u_saturation_slot)
   );
 
   // Array row 3
@@ -378,7 +457,11 @@ module evd_array
     .sum_slot(bc4_sum_slot),
     .diag_valid(diag_valid[3]),
     .diag_data(diag_out[3]),
-    .diag_slot(diag_slot[3])
+    .diag_slot(diag_slot[3]),
+    .saturation_valid(bc4_saturation_valid),
+    .saturation_slot(bc4_saturation_slot),
+    .u_saturation_valid(bc4_u_saturation_valid),
+    .u_saturation_slot(bc4_u_saturation_slot)
   );
 
   // Collect the results
@@ -389,4 +472,69 @@ module evd_array
   assign sum_valid = {bc4_sum_valid, ic34_sum_valid, ic24_sum_valid, ic14_sum_valid};
   assign sum_slot = {bc4_sum_slot, ic34_sum_slot, ic24_sum_slot, ic14_sum_slot};
 
+  // Collect the saturation events by slot
+  always_comb begin
+    saturation = '0;
+    if (bc1_saturation_valid) begin
+      saturation[bc1_saturation_slot] = 1'b1;
+    end
+    if (bc2_saturation_valid) begin
+      saturation[bc2_saturation_slot] = 1'b1;
+    end
+    if (bc3_saturation_valid) begin
+      saturation[bc3_saturation_slot] = 1'b1;
+    end
+    if (bc4_saturation_valid) begin
+      saturation[bc4_saturation_slot] = 1'b1;
+    end
+    if (bc1_u_saturation_valid) begin
+      saturation[bc1_u_saturation_slot] = 1'b1;
+    end
+    if (bc2_u_saturation_valid) begin
+      saturation[bc2_u_saturation_slot] = 1'b1;
+    end
+    if (bc3_u_saturation_valid) begin
+      saturation[bc3_u_saturation_slot] = 1'b1;
+    end
+    if (bc4_u_saturation_valid) begin
+      saturation[bc4_u_saturation_slot] = 1'b1;
+    end
+    if (ic12_saturation_valid) begin
+      saturation[ic12_saturation_slot] = 1'b1;
+    end
+    if (ic12_u_saturation_valid) begin
+      saturation[ic12_u_saturation_slot] = 1'b1;
+    end
+    if (ic13_saturation_valid) begin
+      saturation[ic13_saturation_slot] = 1'b1;
+    end
+    if (ic13_u_saturation_valid) begin
+      saturation[ic13_u_saturation_slot] = 1'b1;
+    end
+    if (ic14_saturation_valid) begin
+      saturation[ic14_saturation_slot] = 1'b1;
+    end
+    if (ic14_u_saturation_valid) begin
+      saturation[ic14_u_saturation_slot] = 1'b1;
+    end
+    if (ic23_saturation_valid) begin
+      saturation[ic23_saturation_slot] = 1'b1;
+    end
+    if (ic23_u_saturation_valid) begin
+      saturation[ic23_u_saturation_slot] = 1'b1;
+    end
+    if (ic24_saturation_valid) begin
+      saturation[ic24_saturation_slot] = 1'b1;
+    end
+    if (ic24_u_saturation_valid) begin
+      saturation[ic24_u_saturation_slot] = 1'b1;
+    end
+    if (ic34_saturation_valid) begin
+      saturation[ic34_saturation_slot] = 1'b1;
+    end
+    if (ic34_u_saturation_valid) begin
+      saturation[ic34_u_saturation_slot] = 1'b1;
+    end
+  end
+
 endmodule
diff --git a/rtl/evd_boundary_cell.sv b/rtl/evd_boundary_cell.sv
index ec610c5..92aeb8d 100644
--- a/rtl/evd_boundary_cell.sv
+++ b/rtl/evd_boundary_cell.sv
@@ -31,7 +31,12 @@ module evd_boundary_cell
   output logic [1:0]                  sum_slot,
   output logic                        diag_valid,
   output logic [U_BITS-1:0]           diag_data,
-  output logic [1:0]                  diag_slot
+  output logic [1:0]                  diag_slot,
+
+  output logic                        saturation_valid,
+  output logic [1:0]                  saturation_slot,
+  output logic                        u_saturation_valid,
+  output logic [1:0]                  u_saturation_slot
 );
 
   localparam int OFFSET = ENTRY_DELAY + BOUNDARY_SPACING * ROW;
@@ -256,6 +261,28 @@ module evd_boundary_cell
     end
   end
 
+  // Flag a k or q at an end of its format. Each is tested in the register that sends it east, in the
+  // row's second cycle, since the product that forms it ends the first. The last boundary sends no k,
+  // so its k is not a saturation point.
+
+  logic k_at_end;
+  logic q_at_end;
+
+  assign k_at_end = ROW < 3 && (east_k == 32'sh7fff_ffff || east_k == 32'sh8000_0000);
+  assign q_at_end = east_rotation[16:1] == 16'sh7fff || east_rotation[16:1] == 16'sh8000;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      saturation_valid <= 1'b0;
+    end else begin
+      saturation_valid <= east_valid && ((pass_now == PASS_A && k_at_end) || (pass_now == PASS_Q && q_at_end));
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    saturation_slot <= slot_now;
+  end
+
   // Share the weight multiplier between v m_w in stage 1 and the carried weight in stage 2
 
   logic signed [15:0] weight_left;
@@ -521,6 +548,17 @@ module evd_boundary_cell
 
   assign recip_write = valid_4;
 
+  // Flag a u' at the end of its format. Its slot is that of the 1/u write.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      u_saturation_valid <= 1'b0;
+    end else begin
+      u_saturation_valid <= valid_3 && saturated(u_3) == 23'h7fffff;
+    end
+  end
+
+  assign u_saturation_slot = recip_slot;
+
   // Round the weight ratio and normalize it
 
   logic [30:0]       ratio_product_4;
diff --git a/rtl/evd_internal_cell.sv b/rtl/evd_internal_cell.sv
index 2488ac5..68112ef 100644
--- a/rtl/evd_internal_cell.sv
+++ b/rtl/evd_internal_cell.sv
@@ -28,7 +28,12 @@ module evd_internal_cell
   output logic signed [SUM_BITS-1:0]  east_sum,
 
   output logic                        sum_valid,
-  output logic [1:0]                  sum_slot
+  output logic [1:0]                  sum_slot,
+
+  output logic                        saturation_valid,
+  output logic [1:0]                  saturation_slot,
+  output logic                        u_saturation_valid,
+  output logic [1:0]                  u_saturation_slot
 );
 
   localparam int OFFSET = ENTRY_DELAY + BOUNDARY_SPACING * ROW + (COLUMN - ROW);
@@ -281,6 +286,39 @@ module evd_internal_cell
     end
   end
 
+  // Flag a v', u', r or x' at an end of its format. Each is tested where it is registered, since the
+  // sum that forms it ends the cycle. v' or r sits in first_result_q and x' in down_data in the cycle
+  // after the row's second cycle, and every stored u' is read back into u_read_q by a later row or
+  // pass of its slot.
+
+  function automatic logic at_end_16(input logic [15:0] value);
+    return value == 16'h7fff || value == 16'h8000;
+  endfunction
+
+  logic       result_written_q;
+  logic       x_written_q;
+  logic [1:0] result_slot_q;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      result_written_q <= 1'b0;
+      x_written_q <= 1'b0;
+      saturation_valid <= 1'b0;
+      u_saturation_valid <= 1'b0;
+    end else begin
+      result_written_q <= held_valid && (second_a_q || second_q_q);
+      x_written_q <= held_valid && second_q_q;
+      saturation_valid <= result_written_q && (at_end_16(first_result_q) || (x_written_q && at_end_16(down_data)));
+      u_saturation_valid <= row_valid && (u_read_q == 24'h7fffff || u_read_q == 24'h800000);
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    result_slot_q <= slot_now;
+    saturation_slot <= result_slot_q;
+    u_saturation_slot <= slot_now;
+  end
+
   // Keep the first result and pass the row east
 
   always_ff @(posedge clk) begin
diff --git a/rtl/evd_rescale.sv b/rtl/evd_rescale.sv
index 56207da..5f33873 100644
--- a/rtl/evd_rescale.sv
+++ b/rtl/evd_rescale.sv
@@ -28,6 +28,7 @@ module evd_rescale
   input  logic [3:0]            sum_valid,
   input  logic [3:0][U_BITS-1:0] diag_out,
   input  logic [3:0]            diag_valid,
+  input  logic [3:0]            array_saturation,
 
   output logic [3:0][3:0][15:0] factor_mantissa,
   output logic [3:0][3:0][3:0]  factor_exponent,
@@ -522,6 +523,23 @@ module evd_rescale
   assign v_write_mask = {{16{element_tag[1:0] == 2'd3}}, {16{element_tag[1:0] == 2'd2}},
                          {16{element_tag[1:0] == 2'd1}}, {16{element_tag[1:0] == 2'd0}}};
 
+  // Hold the array's saturations of each slot until the slot's admission point. A matrix
+  // admitted there still has its predecessor's solution ahead of it in the read-out, so its
+  // array saturations must not reach the solution flags before that read-out has ended.
+
+  logic [3:0] admission_point;
+  logic [3:0] array_saturated;
+
+  assign admission_point = {phase == 7'd47, phase == 7'd46, phase == 7'd95, phase == 7'd94};
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      array_saturated <= '0;
+    end else begin
+      array_saturated <= (array_saturated | array_saturation) & ~admission_point;
+    end
+  end
+
   // Saturation flags
 
   logic [3:0] saturated;
@@ -539,6 +557,11 @@ module evd_rescale
       if (element_valid && element_saturated) begin
         saturated[element_tag[6:5]] <= 1'b1;
       end
+      for (int s = 0; s < 4; s++) begin
+        if (admission_point[s] && (array_saturated[s] || array_saturation[s])) begin
+          saturated[s] <= 1'b1;
+        end
+      end
     end
   end
 
