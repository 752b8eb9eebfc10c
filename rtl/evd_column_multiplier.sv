// Column multiplier

module evd_column_multiplier
  import evd_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        in_valid,
  input  logic [SUM_BITS-1:0] in_sum,
  input  logic [15:0] in_mantissa,
  input  logic [3:0]  in_exponent,

  output logic        out_valid,
  output logic [15:0] out_value,
  output logic        out_saturated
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

  // Gate: 2.1 power, u_rescale.gen_column 576 flops 0.865 mW
  // Each stage loads only behind the valid of its data. The R write reads lane 3 only with
  // out_valid, and the deskew delays read lanes 0 to 2 only at the same row's write, so the
  // stages can keep their last value in between.
  logic [3:0] stage_load;
  logic [3:0] stage_clk;

  assign stage_load = {stage_valid[2:0], in_valid};

  for (genvar stage = 0; stage < 4; stage++) begin : gen_stage
    evd_clock_gate u_stage_gate (
      .clk(clk),
      .enable(stage_load[stage]),
      .test_enable(scan_en),
      .gated_clk(stage_clk[stage])
    );
  end

  // Round the row sum to Q1.23

  logic signed [SUM_BITS-15:0] sum_high;
  logic               sum_round;
  logic signed [SUM_BITS-14:0] sum_rounded;
  logic [23:0]        short_sum;
  logic               short_saturated;
  logic [15:0]        short_mantissa;
  logic [3:0]         short_exponent;

  assign sum_high = in_sum[SUM_BITS-1:14];
  assign sum_round = in_sum[13] & (in_sum[14] | |in_sum[12:0]);
  assign sum_rounded = (SUM_BITS-13)'(sum_high) + (SUM_BITS-13)'(sum_round);

  always_ff @(posedge stage_clk[0]) begin
    if (sum_rounded > (SUM_BITS-13)'(24'sh7fffff)) begin
      short_sum <= 24'h7fffff;
      short_saturated <= 1'b1;
    end else if (sum_rounded < (SUM_BITS-13)'(24'sh800000)) begin
      short_sum <= 24'h800000;
      short_saturated <= 1'b1;
    end else begin
      short_sum <= sum_rounded[23:0];
      short_saturated <= 1'b0;
    end
    short_mantissa <= in_mantissa;
    short_exponent <= in_exponent;
  end

  // Multiply by the factor mantissa

  logic signed [40:0] product;
  logic               product_saturated;
  logic [3:0]         product_exponent;

  always_ff @(posedge stage_clk[1]) begin
    product <= $signed(short_sum) * $signed({1'b0, short_mantissa});
    product_saturated <= short_saturated;
    product_exponent <= short_exponent;
  end

  // Apply the factor exponent ahead of a fixed rounding point

  logic signed [55:0] shifted;
  logic signed [32:0] scaled_high;
  logic               scaled_half;
  logic               scaled_sticky;
  logic               scaled_saturated;

  assign shifted = 56'(product) <<< product_exponent;

  always_ff @(posedge stage_clk[2]) begin
    scaled_high <= shifted[55:23];
    scaled_half <= shifted[22];
    scaled_sticky <= |shifted[21:0];
    scaled_saturated <= product_saturated;
  end

  // Round to Q1.15 and saturate

  logic               scaled_round;
  logic signed [33:0] scaled_rounded;

  assign scaled_round = scaled_half & (scaled_sticky | scaled_high[0]);
  assign scaled_rounded = 34'(scaled_high) + 34'(scaled_round);

  always_ff @(posedge stage_clk[3]) begin
    if (scaled_rounded > 34'sh0007fff) begin
      out_value <= 16'h7fff;
      out_saturated <= 1'b1;
    end else if (scaled_rounded < -34'sh0008000) begin
      out_value <= 16'h8000;
      out_saturated <= 1'b1;
    end else begin
      out_value <= scaled_rounded[15:0];
      out_saturated <= scaled_saturated;
    end
  end

endmodule
