// Testbench vectors

module evd_tb_vectors;

  localparam int MAX_CASES = 256;
  localparam int BEATS = 5;
  localparam int RECORD = 6;
  localparam int MAX_CLEAR_WORDS = 16384;
  localparam int PAUSE_FIRST = MAX_CASES;
  localparam int MAX_PAUSE_CASES = 64;

  logic [63:0] layout [0:3];
  logic [63:0] matrices [0:4*MAX_CASES-1];
  logic [63:0] expected_08 [0:RECORD*MAX_CASES-1];
  logic [63:0] expected_16 [0:RECORD*MAX_CASES-1];
  logic [63:0] expected_32 [0:RECORD*MAX_CASES-1];
  logic [63:0] clear_steps [0:MAX_CLEAR_WORDS-1];
  logic [63:0] pause_layout [0:0];
  logic [63:0] pause_matrices [0:4*MAX_PAUSE_CASES-1];
  logic [63:0] pause_expected [0:RECORD*MAX_PAUSE_CASES-1];

  int directed_cases = 0;
  int cases = 0;
  int saturation_first = 0;
  int edge_first = 0;
  int pause_cases = 0;

  initial begin
    $readmemh("tb/vectors/layout.hex", layout);
    $readmemh("tb/vectors/matrices.hex", matrices);
    $readmemh("tb/vectors/expected_08.hex", expected_08);
    $readmemh("tb/vectors/expected_16.hex", expected_16);
    $readmemh("tb/vectors/expected_32.hex", expected_32);
    $readmemh("tb/vectors/clear.hex", clear_steps);
    directed_cases = int'(layout[0]);
    cases = int'(layout[1]);
    saturation_first = int'(layout[2]);
    edge_first = int'(layout[3]);

    // Read the input pause run's own table
    $readmemh("tests/cases/input_pause/layout.hex", pause_layout);
    $readmemh("tests/cases/input_pause/matrices.hex", pause_matrices);
    $readmemh("tests/cases/input_pause/expected_16.hex", pause_expected);
    pause_cases = int'(pause_layout[0]);
  end

  function automatic logic [63:0] row(int index, int number);
    if (index >= PAUSE_FIRST) begin
      return pause_matrices[4*(index - PAUSE_FIRST) + number];
    end
    return matrices[4*index + number];
  endfunction

  // The pause table holds results at 16 iterations only
  function automatic logic [63:0] word(int iterations, int index, int offset);
    if (index >= PAUSE_FIRST) begin
      return (iterations == 16) ? pause_expected[RECORD*(index - PAUSE_FIRST) + offset] : 'x;
    end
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

  function automatic int pause_case(int number);
    return PAUSE_FIRST + ((pause_cases > 0) ? number % pause_cases : 0);
  endfunction

  function automatic logic [63:0] clear_word(int index);
    return clear_steps[index];
  endfunction

  function automatic bit saturated(int iterations, int index);
    return word(iterations, index, BEATS) != 0;
  endfunction

endmodule
