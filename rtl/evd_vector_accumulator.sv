// Eigenvector multiply-add

module evd_vector_accumulator #(
  parameter int TAG_BITS = 7
) (
  input  logic                clk,
  input  logic                rst_n,

  input  logic                in_valid,
  input  logic                in_first,
  input  logic [1:0]          in_row,
  input  logic [63:0]         in_vector,
  input  logic [63:0]         in_column,
  input  logic [TAG_BITS-1:0] in_tag,

  output logic                out_valid,
  output logic [15:0]         out_value,
  output logic                out_saturated,
  output logic [TAG_BITS-1:0] out_tag
);

  // Stage valid bits

  logic [3:0] stage_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[2:0], in_valid};
    end
  end

  assign out_valid = stage_valid[3];

  // Capture the row of V and the column of Q

  logic [63:0]         vector;
  logic [63:0]         column;
  logic                first;
  logic [1:0]          row;
  logic [TAG_BITS-1:0] tag [4];

  always_ff @(posedge clk) begin
    vector <= in_vector;
    column <= in_column;
    first <= in_first;
    row <= in_row;
  end

  always_ff @(posedge clk) begin
    tag[0] <= in_tag;
    for (int s = 1; s < 4; s++) begin
      tag[s] <= tag[s - 1];
    end
  end

  assign out_tag = tag[3];

  // Form the four products

  // V_0 is the identity, so the first iteration passes q_ij through as q_ij 2^14.
  logic signed [31:0] product [4];

  always_ff @(posedge clk) begin
    for (int l = 0; l < 4; l++) begin
      if (!first) begin
        product[l] <= $signed(vector[16 * l +: 16]) * $signed(column[16 * l +: 16]);
      end else if (row == 2'(l)) begin
        product[l] <= 32'($signed(column[16 * l +: 16])) <<< 14;
      end else begin
        product[l] <= '0;
      end
    end
  end

  // Add the products

  logic signed [33:0] total;

  always_ff @(posedge clk) begin
    total <= 34'(product[0]) + 34'(product[1]) + 34'(product[2]) + 34'(product[3]);
  end

  // Round to Q2.14 and saturate

  logic               total_round;
  logic signed [19:0] total_rounded;

  assign total_round = total[13] & (total[14] | |total[12:0]);
  assign total_rounded = 20'(total[33:14]) + 20'(total_round);

  always_ff @(posedge clk) begin
    if (total_rounded > 20'sh07fff) begin
      out_value <= 16'h7fff;
      out_saturated <= 1'b1;
    end else if (total_rounded < -20'sh08000) begin
      out_value <= 16'h8000;
      out_saturated <= 1'b1;
    end else begin
      out_value <= total_rounded[15:0];
      out_saturated <= 1'b0;
    end
  end

endmodule
