// Triangular array

module evd_array
  import evd_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic [6:0]                    phase,

  input  logic [3:0][15:0]              col_data,
  input  logic [3:0]                    col_valid,
  input  logic [3:0][3:0][15:0]         factor_mantissa,
  input  logic [3:0][3:0][3:0]          factor_exponent,
  input  logic [3:0][3:0][23:0]         q_factor_mantissa,

  output logic [3:0][15:0]              q_out,
  output logic [3:0]                    q_valid,
  output logic [3:0][1:0]               q_slot,
  output logic [3:0][SUM_BITS-1:0]      sum_out,
  output logic [3:0]                    sum_valid,
  output logic [3:0][1:0]               sum_slot,
  output logic [3:0][U_BITS-1:0]        diag_out,
  output logic [3:0]                    diag_valid,
  output logic [3:0][1:0]               diag_slot,
  output logic [3:0]                    saturation
);

  // Connect the cells

  logic                       bc1_east_valid;
  logic signed [16:0]         bc1_east_rotation;
  logic signed [31:0]         bc1_east_k;
  logic signed [SUM_BITS-1:0] bc1_east_sum;
  logic [15:0]                bc1_weight_mantissa;
  logic [3:0]                 bc1_weight_exponent;

  logic                       bc2_east_valid;
  logic signed [16:0]         bc2_east_rotation;
  logic signed [31:0]         bc2_east_k;
  logic signed [SUM_BITS-1:0] bc2_east_sum;
  logic [15:0]                bc2_weight_mantissa;
  logic [3:0]                 bc2_weight_exponent;

  logic                       bc3_east_valid;
  logic signed [16:0]         bc3_east_rotation;
  logic signed [31:0]         bc3_east_k;
  logic signed [SUM_BITS-1:0] bc3_east_sum;
  logic [15:0]                bc3_weight_mantissa;
  logic [3:0]                 bc3_weight_exponent;

  logic                       bc4_east_valid;
  logic signed [16:0]         bc4_east_rotation;
  logic signed [31:0]         bc4_east_k;
  logic signed [SUM_BITS-1:0] bc4_east_sum;
  logic [15:0]                bc4_weight_mantissa;
  logic [3:0]                 bc4_weight_exponent;
  logic                       bc4_sum_valid;
  logic [1:0]                 bc4_sum_slot;

  logic                       ic12_south_valid;
  logic signed [15:0]         ic12_south_data;
  logic                       ic12_east_valid;
  logic signed [16:0]         ic12_east_rotation;
  logic signed [31:0]         ic12_east_k;
  logic signed [SUM_BITS-1:0] ic12_east_sum;

  logic                       ic13_south_valid;
  logic signed [15:0]         ic13_south_data;
  logic                       ic13_east_valid;
  logic signed [16:0]         ic13_east_rotation;
  logic signed [31:0]         ic13_east_k;
  logic signed [SUM_BITS-1:0] ic13_east_sum;

  logic                       ic14_south_valid;
  logic signed [15:0]         ic14_south_data;
  logic                       ic14_east_valid;
  logic signed [16:0]         ic14_east_rotation;
  logic signed [31:0]         ic14_east_k;
  logic signed [SUM_BITS-1:0] ic14_east_sum;
  logic                       ic14_sum_valid;
  logic [1:0]                 ic14_sum_slot;

  logic                       ic23_south_valid;
  logic signed [15:0]         ic23_south_data;
  logic                       ic23_east_valid;
  logic signed [16:0]         ic23_east_rotation;
  logic signed [31:0]         ic23_east_k;
  logic signed [SUM_BITS-1:0] ic23_east_sum;

  logic                       ic24_south_valid;
  logic signed [15:0]         ic24_south_data;
  logic                       ic24_east_valid;
  logic signed [16:0]         ic24_east_rotation;
  logic signed [31:0]         ic24_east_k;
  logic signed [SUM_BITS-1:0] ic24_east_sum;
  logic                       ic24_sum_valid;
  logic [1:0]                 ic24_sum_slot;

  logic                       ic34_south_valid;
  logic signed [15:0]         ic34_south_data;
  logic                       ic34_east_valid;
  logic signed [16:0]         ic34_east_rotation;
  logic signed [31:0]         ic34_east_k;
  logic signed [SUM_BITS-1:0] ic34_east_sum;
  logic                       ic34_sum_valid;
  logic [1:0]                 ic34_sum_slot;

  // Saturation events of each cell
  logic                       bc1_saturation_valid;
  logic [1:0]                 bc1_saturation_slot;
  logic                       bc1_u_saturation_valid;
  logic [1:0]                 bc1_u_saturation_slot;
  logic                       bc2_saturation_valid;
  logic [1:0]                 bc2_saturation_slot;
  logic                       bc2_u_saturation_valid;
  logic [1:0]                 bc2_u_saturation_slot;
  logic                       bc3_saturation_valid;
  logic [1:0]                 bc3_saturation_slot;
  logic                       bc3_u_saturation_valid;
  logic [1:0]                 bc3_u_saturation_slot;
  logic                       bc4_saturation_valid;
  logic [1:0]                 bc4_saturation_slot;
  logic                       bc4_u_saturation_valid;
  logic [1:0]                 bc4_u_saturation_slot;
  logic                       ic12_saturation_valid;
  logic [1:0]                 ic12_saturation_slot;
  logic                       ic12_u_saturation_valid;
  logic [1:0]                 ic12_u_saturation_slot;
  logic                       ic13_saturation_valid;
  logic [1:0]                 ic13_saturation_slot;
  logic                       ic13_u_saturation_valid;
  logic [1:0]                 ic13_u_saturation_slot;
  logic                       ic14_saturation_valid;
  logic [1:0]                 ic14_saturation_slot;
  logic                       ic14_u_saturation_valid;
  logic [1:0]                 ic14_u_saturation_slot;
  logic                       ic23_saturation_valid;
  logic [1:0]                 ic23_saturation_slot;
  logic                       ic23_u_saturation_valid;
  logic [1:0]                 ic23_u_saturation_slot;
  logic                       ic24_saturation_valid;
  logic [1:0]                 ic24_saturation_slot;
  logic                       ic24_u_saturation_valid;
  logic [1:0]                 ic24_u_saturation_slot;
  logic                       ic34_saturation_valid;
  logic [1:0]                 ic34_saturation_slot;
  logic                       ic34_u_saturation_valid;
  logic [1:0]                 ic34_u_saturation_slot;

  // Array row 0

  evd_boundary_cell #(
    .ROW(0)
  ) u_bc1 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .phase(phase),
    .north_valid(col_valid[0]),
    .north_data(col_data[0]),
    .weight_mantissa(WEIGHT_ONE),
    .weight_exponent(4'd0),
    .q_factor_mantissa(q_factor_mantissa[0]),
    .factor_exponent(factor_exponent[0]),
    .east_valid(bc1_east_valid),
    .east_rotation(bc1_east_rotation),
    .east_k(bc1_east_k),
    .east_sum(bc1_east_sum),
    .next_weight_mantissa(bc1_weight_mantissa),
    .next_weight_exponent(bc1_weight_exponent),
    .q_valid(q_valid[0]),
    .q_slot(q_slot[0]),
    .sum_valid(),
    .sum_slot(),
    .diag_valid(diag_valid[0]),
    .diag_data(diag_out[0]),
    .diag_slot(diag_slot[0]),
    .saturation_valid(bc1_saturation_valid),
    .saturation_slot(bc1_saturation_slot),
    .u_saturation_valid(bc1_u_saturation_valid),
    .u_saturation_slot(bc1_u_saturation_slot)
  );

  evd_internal_cell #(
    .ROW(0),
    .COLUMN(1)
  ) u_ic12 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .phase(phase),
    .north_valid(col_valid[1]),
    .north_data(col_data[1]),
    .west_valid(bc1_east_valid),
    .west_rotation(bc1_east_rotation),
    .west_k(bc1_east_k),
    .west_sum(bc1_east_sum),
    .factor_mantissa(factor_mantissa[0]),
    .factor_exponent(factor_exponent[0]),
    .south_valid(ic12_south_valid),
    .south_data(ic12_south_data),
    .east_valid(ic12_east_valid),
    .east_rotation(ic12_east_rotation),
    .east_k(ic12_east_k),
    .east_sum(ic12_east_sum),
    .sum_valid(),
    .sum_slot(),
    .saturation_valid(ic12_saturation_valid),
    .saturation_slot(ic12_saturation_slot),
    .u_saturation_valid(ic12_u_saturation_valid),
    .u_saturation_slot(ic12_u_saturation_slot)
  );

  evd_internal_cell #(
    .ROW(0),
    .COLUMN(2)
  ) u_ic13 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .phase(phase),
    .north_valid(col_valid[2]),
    .north_data(col_data[2]),
    .west_valid(ic12_east_valid),
    .west_rotation(ic12_east_rotation),
    .west_k(ic12_east_k),
    .west_sum(ic12_east_sum),
    .factor_mantissa(factor_mantissa[0]),
    .factor_exponent(factor_exponent[0]),
    .south_valid(ic13_south_valid),
    .south_data(ic13_south_data),
    .east_valid(ic13_east_valid),
    .east_rotation(ic13_east_rotation),
    .east_k(ic13_east_k),
    .east_sum(ic13_east_sum),
    .sum_valid(),
    .sum_slot(),
    .saturation_valid(ic13_saturation_valid),
    .saturation_slot(ic13_saturation_slot),
    .u_saturation_valid(ic13_u_saturation_valid),
    .u_saturation_slot(ic13_u_saturation_slot)
  );

  evd_internal_cell #(
    .ROW(0),
    .COLUMN(3)
  ) u_ic14 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .phase(phase),
    .north_valid(col_valid[3]),
    .north_data(col_data[3]),
    .west_valid(ic13_east_valid),
    .west_rotation(ic13_east_rotation),
    .west_k(ic13_east_k),
    .west_sum(ic13_east_sum),
    .factor_mantissa(factor_mantissa[0]),
    .factor_exponent(factor_exponent[0]),
    .south_valid(ic14_south_valid),
    .south_data(ic14_south_data),
    .east_valid(ic14_east_valid),
    .east_rotation(ic14_east_rotation),
    .east_k(ic14_east_k),
    .east_sum(ic14_east_sum),
    .sum_valid(ic14_sum_valid),
    .sum_slot(ic14_sum_slot),
    .saturation_valid(ic14_saturation_valid),
    .saturation_slot(ic14_saturation_slot),
    .u_saturation_valid(ic14_u_saturation_valid),
    .u_saturation_slot(ic14_u_saturation_slot)
  );

  // Array row 1

  evd_boundary_cell #(
    .ROW(1)
  ) u_bc2 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .phase(phase),
    .north_valid(ic12_south_valid),
    .north_data(ic12_south_data),
    .weight_mantissa(bc1_weight_mantissa),
    .weight_exponent(bc1_weight_exponent),
    .q_factor_mantissa(q_factor_mantissa[1]),
    .factor_exponent(factor_exponent[1]),
    .east_valid(bc2_east_valid),
    .east_rotation(bc2_east_rotation),
    .east_k(bc2_east_k),
    .east_sum(bc2_east_sum),
    .next_weight_mantissa(bc2_weight_mantissa),
    .next_weight_exponent(bc2_weight_exponent),
    .q_valid(q_valid[1]),
    .q_slot(q_slot[1]),
    .sum_valid(),
    .sum_slot(),
    .diag_valid(diag_valid[1]),
    .diag_data(diag_out[1]),
    .diag_slot(diag_slot[1]),
    .saturation_valid(bc2_saturation_valid),
    .saturation_slot(bc2_saturation_slot),
    .u_saturation_valid(bc2_u_saturation_valid),
    .u_saturation_slot(bc2_u_saturation_slot)
  );

  evd_internal_cell #(
    .ROW(1),
    .COLUMN(2)
  ) u_ic23 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .phase(phase),
    .north_valid(ic13_south_valid),
    .north_data(ic13_south_data),
    .west_valid(bc2_east_valid),
    .west_rotation(bc2_east_rotation),
    .west_k(bc2_east_k),
    .west_sum(bc2_east_sum),
    .factor_mantissa(factor_mantissa[1]),
    .factor_exponent(factor_exponent[1]),
    .south_valid(ic23_south_valid),
    .south_data(ic23_south_data),
    .east_valid(ic23_east_valid),
    .east_rotation(ic23_east_rotation),
    .east_k(ic23_east_k),
    .east_sum(ic23_east_sum),
    .sum_valid(),
    .sum_slot(),
    .saturation_valid(ic23_saturation_valid),
    .saturation_slot(ic23_saturation_slot),
    .u_saturation_valid(ic23_u_saturation_valid),
    .u_saturation_slot(ic23_u_saturation_slot)
  );

  evd_internal_cell #(
    .ROW(1),
    .COLUMN(3)
  ) u_ic24 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .phase(phase),
    .north_valid(ic14_south_valid),
    .north_data(ic14_south_data),
    .west_valid(ic23_east_valid),
    .west_rotation(ic23_east_rotation),
    .west_k(ic23_east_k),
    .west_sum(ic23_east_sum),
    .factor_mantissa(factor_mantissa[1]),
    .factor_exponent(factor_exponent[1]),
    .south_valid(ic24_south_valid),
    .south_data(ic24_south_data),
    .east_valid(ic24_east_valid),
    .east_rotation(ic24_east_rotation),
    .east_k(ic24_east_k),
    .east_sum(ic24_east_sum),
    .sum_valid(ic24_sum_valid),
    .sum_slot(ic24_sum_slot),
    .saturation_valid(ic24_saturation_valid),
    .saturation_slot(ic24_saturation_slot),
    .u_saturation_valid(ic24_u_saturation_valid),
    .u_saturation_slot(ic24_u_saturation_slot)
  );

  // Array row 2

  evd_boundary_cell #(
    .ROW(2)
  ) u_bc3 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .phase(phase),
    .north_valid(ic23_south_valid),
    .north_data(ic23_south_data),
    .weight_mantissa(bc2_weight_mantissa),
    .weight_exponent(bc2_weight_exponent),
    .q_factor_mantissa(q_factor_mantissa[2]),
    .factor_exponent(factor_exponent[2]),
    .east_valid(bc3_east_valid),
    .east_rotation(bc3_east_rotation),
    .east_k(bc3_east_k),
    .east_sum(bc3_east_sum),
    .next_weight_mantissa(bc3_weight_mantissa),
    .next_weight_exponent(bc3_weight_exponent),
    .q_valid(q_valid[2]),
    .q_slot(q_slot[2]),
    .sum_valid(),
    .sum_slot(),
    .diag_valid(diag_valid[2]),
    .diag_data(diag_out[2]),
    .diag_slot(diag_slot[2]),
    .saturation_valid(bc3_saturation_valid),
    .saturation_slot(bc3_saturation_slot),
    .u_saturation_valid(bc3_u_saturation_valid),
    .u_saturation_slot(bc3_u_saturation_slot)
  );

  evd_internal_cell #(
    .ROW(2),
    .COLUMN(3)
  ) u_ic34 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .phase(phase),
    .north_valid(ic24_south_valid),
    .north_data(ic24_south_data),
    .west_valid(bc3_east_valid),
    .west_rotation(bc3_east_rotation),
    .west_k(bc3_east_k),
    .west_sum(bc3_east_sum),
    .factor_mantissa(factor_mantissa[2]),
    .factor_exponent(factor_exponent[2]),
    .south_valid(ic34_south_valid),
    .south_data(ic34_south_data),
    .east_valid(ic34_east_valid),
    .east_rotation(ic34_east_rotation),
    .east_k(ic34_east_k),
    .east_sum(ic34_east_sum),
    .sum_valid(ic34_sum_valid),
    .sum_slot(ic34_sum_slot),
    .saturation_valid(ic34_saturation_valid),
    .saturation_slot(ic34_saturation_slot),
    .u_saturation_valid(ic34_u_saturation_valid),
    .u_saturation_slot(ic34_u_saturation_slot)
  );

  // Array row 3

  evd_boundary_cell #(
    .ROW(3)
  ) u_bc4 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .phase(phase),
    .north_valid(ic34_south_valid),
    .north_data(ic34_south_data),
    .weight_mantissa(bc3_weight_mantissa),
    .weight_exponent(bc3_weight_exponent),
    .q_factor_mantissa(q_factor_mantissa[3]),
    .factor_exponent(factor_exponent[3]),
    .east_valid(bc4_east_valid),
    .east_rotation(bc4_east_rotation),
    .east_k(bc4_east_k),
    .east_sum(bc4_east_sum),
    .next_weight_mantissa(bc4_weight_mantissa),
    .next_weight_exponent(bc4_weight_exponent),
    .q_valid(q_valid[3]),
    .q_slot(q_slot[3]),
    .sum_valid(bc4_sum_valid),
    .sum_slot(bc4_sum_slot),
    .diag_valid(diag_valid[3]),
    .diag_data(diag_out[3]),
    .diag_slot(diag_slot[3]),
    .saturation_valid(bc4_saturation_valid),
    .saturation_slot(bc4_saturation_slot),
    .u_saturation_valid(bc4_u_saturation_valid),
    .u_saturation_slot(bc4_u_saturation_slot)
  );

  // Collect the results

  // q leaves each boundary doubled, as the internal cells take it
  assign q_out = {bc4_east_rotation[16:1], bc3_east_rotation[16:1], bc2_east_rotation[16:1], bc1_east_rotation[16:1]};
  assign sum_out = {bc4_east_sum, ic34_east_sum, ic24_east_sum, ic14_east_sum};
  assign sum_valid = {bc4_sum_valid, ic34_sum_valid, ic24_sum_valid, ic14_sum_valid};
  assign sum_slot = {bc4_sum_slot, ic34_sum_slot, ic24_sum_slot, ic14_sum_slot};

  // Collect the saturation events by slot
  always_comb begin
    saturation = '0;
    if (bc1_saturation_valid) begin
      saturation[bc1_saturation_slot] = 1'b1;
    end
    if (bc2_saturation_valid) begin
      saturation[bc2_saturation_slot] = 1'b1;
    end
    if (bc3_saturation_valid) begin
      saturation[bc3_saturation_slot] = 1'b1;
    end
    if (bc4_saturation_valid) begin
      saturation[bc4_saturation_slot] = 1'b1;
    end
    if (bc1_u_saturation_valid) begin
      saturation[bc1_u_saturation_slot] = 1'b1;
    end
    if (bc2_u_saturation_valid) begin
      saturation[bc2_u_saturation_slot] = 1'b1;
    end
    if (bc3_u_saturation_valid) begin
      saturation[bc3_u_saturation_slot] = 1'b1;
    end
    if (bc4_u_saturation_valid) begin
      saturation[bc4_u_saturation_slot] = 1'b1;
    end
    if (ic12_saturation_valid) begin
      saturation[ic12_saturation_slot] = 1'b1;
    end
    if (ic12_u_saturation_valid) begin
      saturation[ic12_u_saturation_slot] = 1'b1;
    end
    if (ic13_saturation_valid) begin
      saturation[ic13_saturation_slot] = 1'b1;
    end
    if (ic13_u_saturation_valid) begin
      saturation[ic13_u_saturation_slot] = 1'b1;
    end
    if (ic14_saturation_valid) begin
      saturation[ic14_saturation_slot] = 1'b1;
    end
    if (ic14_u_saturation_valid) begin
      saturation[ic14_u_saturation_slot] = 1'b1;
    end
    if (ic23_saturation_valid) begin
      saturation[ic23_saturation_slot] = 1'b1;
    end
    if (ic23_u_saturation_valid) begin
      saturation[ic23_u_saturation_slot] = 1'b1;
    end
    if (ic24_saturation_valid) begin
      saturation[ic24_saturation_slot] = 1'b1;
    end
    if (ic24_u_saturation_valid) begin
      saturation[ic24_u_saturation_slot] = 1'b1;
    end
    if (ic34_saturation_valid) begin
      saturation[ic34_saturation_slot] = 1'b1;
    end
    if (ic34_u_saturation_valid) begin
      saturation[ic34_u_saturation_slot] = 1'b1;
    end
  end

endmodule
