// Reciprocal square root

module evd_rsqrt (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        in_valid,
  input  logic [23:0] in_value,
  input  logic [3:0]  in_target,

  output logic        out_valid,
  output logic [15:0] out_mantissa,
  output logic [3:0]  out_exponent,
  output logic [22:0] out_normal,
  output logic [3:0]  out_target
);

  // Seed table

  typedef logic [14:0] seed_table_t [256];

  // Entries below 64 are left at zero, because the shifted value always has bit 22 or bit 21 set.
  function automatic seed_table_t build_seed_table();
    seed_table_t table_value;
    for (int index = 0; index < 256; index++) begin
      longint unsigned scaled;
      longint unsigned root;
      // Take the floor square root of 2^39 / (2i + 1) bit by bit, then halve it with rounding
      scaled = (64'd1 << 39) / longint'(2 * index + 1);
      root = 0;
      for (int b = 20; b >= 0; b--) begin
        if ((root | (64'd1 << b)) * (root | (64'd1 << b)) <= scaled) begin
          root = root | (64'd1 << b);
        end
      end
      if (index < 64) begin
        table_value[index] = '0;
      end else begin
        table_value[index] = 15'((root + 1) >> 1);
      end
    end
    return table_value;
  endfunction

  localparam seed_table_t SEED_TABLE = build_seed_table();

  // Stage valid bits

  logic [8:0] stage_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[7:0], in_valid};
    end
  end

  // Gate: 2.1 power, u_rescale.u_rsqrt 465 flops 0.713 mW
  // Each stage loads only behind the valid of its data. The rescale unit takes the outputs
  // only with out_valid, so the stages can keep their last value in between.
  logic [8:0] stage_load;
  logic [8:0] stage_clk;
  logic       target_clk;

  assign stage_load = {stage_valid[7:0], in_valid};

  for (genvar stage = 0; stage < 9; stage++) begin : gen_stage
    evd_clock_gate u_stage_gate (
      .clk(clk),
      .enable(stage_load[stage]),
      .test_enable(scan_en),
      .gated_clk(stage_clk[stage])
    );
  end

  // Gate: 2.1 power, u_rescale.u_rsqrt.target 36 flops 0.053 mW
  // Run the target shift register whenever valid data is anywhere in it
  evd_clock_gate u_target_gate (
    .clk(clk),
    .enable(in_valid | (|stage_valid[7:0])),
    .test_enable(scan_en),
    .gated_clk(target_clk)
  );

  // Capture the input

  logic [23:0] value;
  logic [3:0]  target [9];

  always_ff @(posedge stage_clk[0]) begin
    value <= in_value;
  end

  always_ff @(posedge target_clk) begin
    target[0] <= in_target;
    for (int s = 1; s < 9; s++) begin
      target[s] <= target[s - 1];
    end
  end

  // Shift by an even count into [0x200000, 0x7fffff] and keep the top 15 bits

  logic [3:0]  pair_shift;
  logic [22:0] normal;
  logic        normal_zero;
  logic [3:0]  normal_exponent;

  always_comb begin
    pair_shift = 4'd11;
    for (int p = 10; p >= 0; p--) begin
      if (value[22 - 2 * p] || value[21 - 2 * p]) begin
        pair_shift = 4'(p);
      end
    end
  end

  always_ff @(posedge stage_clk[1]) begin
    normal <= value[22:0] << {pair_shift, 1'b0};
    normal_zero <= value[23] || value[22:0] == '0;
    normal_exponent <= pair_shift + 4'd1;
  end

  // Look up the seed

  logic [14:0] seed;
  logic [22:0] seed_normal;
  logic        seed_zero;
  logic [3:0]  seed_exponent;

  always_ff @(posedge stage_clk[2]) begin
    seed <= SEED_TABLE[normal[22:15]];
    seed_normal <= normal;
    seed_zero <= normal_zero;
    seed_exponent <= normal_exponent;
  end

  // Square the seed

  logic [29:0] square_full;
  logic [14:0] square_seed;
  logic [22:0] square_normal;
  logic        square_zero;
  logic [3:0]  square_exponent;

  always_ff @(posedge stage_clk[3]) begin
    square_full <= seed * seed;
    square_seed <= seed;
    square_normal <= seed_normal;
    square_zero <= seed_zero;
    square_exponent <= seed_exponent;
  end

  // Round the square to Q1.15

  logic        square_round;
  logic [15:0] square;
  logic [14:0] rounded_seed;
  logic [22:0] rounded_normal;
  logic        rounded_zero;
  logic [3:0]  rounded_exponent;

  assign square_round = square_full[14] & (square_full[15] | |square_full[13:0]);

  always_ff @(posedge stage_clk[4]) begin
    square <= {1'b0, square_full[29:15]} + 16'(square_round);
    rounded_seed <= square_seed;
    rounded_normal <= square_normal;
    rounded_zero <= square_zero;
    rounded_exponent <= square_exponent;
  end

  // Multiply by the shifted value, its top 15 bits

  logic [30:0] scaled_full;
  logic [14:0] scaled_seed;
  logic [22:0] scaled_normal;
  logic        scaled_zero;
  logic [3:0]  scaled_exponent;

  always_ff @(posedge stage_clk[5]) begin
    scaled_full <= rounded_normal[22:8] * square;
    scaled_seed <= rounded_seed;
    scaled_normal <= rounded_normal;
    scaled_zero <= rounded_zero;
    scaled_exponent <= rounded_exponent;
  end

  // Form the Newton term 3 - x y0^2

  logic        scaled_round;
  logic [17:0] scaled;
  logic [16:0] newton;
  logic [14:0] newton_seed;
  logic [22:0] newton_normal;
  logic        newton_zero;
  logic [3:0]  newton_exponent;

  assign scaled_round = scaled_full[12] & (scaled_full[13] | |scaled_full[11:0]);
  assign scaled = scaled_full[30:13] + 18'(scaled_round);

  always_ff @(posedge stage_clk[6]) begin
    newton <= 17'(18'd98304 - scaled);
    newton_seed <= scaled_seed;
    newton_normal <= scaled_normal;
    newton_zero <= scaled_zero;
    newton_exponent <= scaled_exponent;
  end

  // Refine the seed

  logic [31:0] refined_full;
  logic [22:0] refined_normal;
  logic        refined_zero;
  logic [3:0]  refined_exponent;

  always_ff @(posedge stage_clk[7]) begin
    refined_full <= newton_seed * newton;
    refined_normal <= newton_normal;
    refined_zero <= newton_zero;
    refined_exponent <= newton_exponent;
  end

  // Round, clamp at 0x8000 and give zero for u = 0

  logic        refined_round;
  logic [16:0] refined;

  assign refined_round = refined_full[15] & (refined_full[16] | |refined_full[14:0]);
  assign refined = {1'b0, refined_full[31:16]} + 17'(refined_round);

  always_ff @(posedge stage_clk[8]) begin
    out_normal <= refined_normal;
    if (refined_zero) begin
      out_mantissa <= '0;
      out_exponent <= '0;
    end else begin
      out_mantissa <= refined > 17'h08000 ? 16'h8000 : refined[15:0];
      out_exponent <= refined_exponent;
    end
  end

  assign out_valid = stage_valid[8];
  assign out_target = target[8];

endmodule
