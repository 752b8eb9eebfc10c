// Testbench vectors

module evd_tb_vectors;

  localparam int MAX_CASES = 256;
  localparam int BEATS = 5;
  localparam int RECORD = 6;

  logic [63:0] layout [0:3];
  logic [63:0] matrices [0:4*MAX_CASES-1];
  logic [63:0] expected_08 [0:RECORD*MAX_CASES-1];
  logic [63:0] expected_16 [0:RECORD*MAX_CASES-1];
  logic [63:0] expected_32 [0:RECORD*MAX_CASES-1];

  int directed_cases = 0;
  int cases = 0;
  int saturation_first = 0;
  int edge_first = 0;

  initial begin
    $readmemh("tb/vectors/layout.hex", layout);
    $readmemh("tb/vectors/matrices.hex", matrices);
    $readmemh("tb/vectors/expected_08.hex", expected_08);
    $readmemh("tb/vectors/expected_16.hex", expected_16);
    $readmemh("tb/vectors/expected_32.hex", expected_32);
    directed_cases = int'(layout[0]);
    cases = int'(layout[1]);
    saturation_first = int'(layout[2]);
    edge_first = int'(layout[3]);
  end

  function automatic logic [63:0] row(int index, int number);
    return matrices[4*index + number];
  endfunction

  function automatic logic [63:0] word(int iterations, int index, int offset);
    case (iterations)
      8: return expected_08[RECORD*index + offset];
      16: return expected_16[RECORD*index + offset];
      32: return expected_32[RECORD*index + offset];
      default: return 'x;
    endcase
  endfunction

  function automatic logic [63:0] beat(int iterations, int index, int number);
    return word(iterations, index, number);
  endfunction

  function automatic bit saturated(int iterations, int index);
    return word(iterations, index, BEATS) != 0;
  endfunction

endmodule
