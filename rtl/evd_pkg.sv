// EVD engine shared constants

package evd_pkg;

  // frame and schedule
  localparam int FRAME_CYCLES = 96;
  localparam int WINDOW_CYCLES = 16;
  localparam int PHASE_BITS = 7;
  localparam int SLOTS = 4;
  localparam int MACS_PER_CELL = 1;

  // window order within a frame
  localparam int WINDOW_G0_A = 0;
  localparam int WINDOW_G1_R = 1;
  localparam int WINDOW_G0_Q = 2;
  localparam int WINDOW_G1_A = 3;
  localparam int WINDOW_G0_R = 4;
  localparam int WINDOW_G1_Q = 5;

  // pass codes
  localparam logic [1:0] PASS_A = 2'd0;
  localparam logic [1:0] PASS_Q = 2'd1;
  localparam logic [1:0] PASS_R = 2'd2;

  // array timing, cycles after the buffer read of a row
  localparam int ENTRY_DELAY = 2;
  localparam int BOUNDARY_SPACING = 4;

  // number formats
  localparam int DATA_BITS = 16;
  localparam int EXP_BITS = 4;
  localparam int U_BITS = 24;
  localparam int SUM_BITS = 42;
  localparam int SCALED_SUM_BITS = 24;
  localparam logic signed [15:0] MU = 16'sh0100;
  localparam int LOAD_SHIFT = 5;
  localparam logic [15:0] WEIGHT_ONE = 16'h8000;
  localparam int WEIGHT_EXP_MAX = 15;

  // iteration count
  localparam int ITER_BITS = 6;
  localparam int ITER_MIN = 8;
  localparam int ITER_MAX = 32;
  localparam int ITER_RESET = 16;

  // output entries
  localparam int TAG_BITS = 6;

endpackage
