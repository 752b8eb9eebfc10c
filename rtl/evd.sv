// EVD engine top

module evd
  import evd_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic        in_last,
  input  logic [63:0] in_data,

  output logic        out_valid,
  input  logic        out_ready,
  output logic        out_last,
  output logic [63:0] out_data,

  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  output logic        ring_in_ready,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  input  logic        ring_out_ready,
  output logic [15:0] ring_out_data,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [16:0] scan_in,
  output logic [16:0] scan_out
);

  // Resets
  logic core_reset_n;
  logic ring_reset_n;

  // Input buffer
  logic        ibuf_avail;
  logic [8:0]  ibuf_next_base;
  logic        ibuf_admit;
  logic        ibuf_rd_en;
  logic [8:0]  ibuf_rd_addr;
  logic [63:0] ibuf_rd_data;
  logic        ibuf_release;
  logic        ibuf_has_matrix;
  logic        drop_pulse;

  // Scheduler
  logic [PHASE_BITS-1:0]        phase;
  logic [ITER_BITS-1:0]         iter_count;
  logic [SLOTS-1:0]             slot_active;
  logic                         array_busy;
  logic [SLOTS-1:0]             slot_first;
  logic [SLOTS-1:0]             slot_parity;
  logic [SLOTS-1:0]             slot_last;
  logic [SLOTS-1:0][TAG_BITS-1:0] slot_tag;
  logic [3:0][DATA_BITS-1:0]    col_data;
  logic [3:0]                   col_valid;

  // Feedback buffer reads
  logic        rbuf_rd_en;
  logic [5:0]  rbuf_rd_addr;
  logic [63:0] rbuf_rd_data;
  logic        qbuf_rd_en;
  logic [5:0]  qbuf_rd_addr;
  logic [63:0] qbuf_rd_data;

  // Array
  logic [3:0][3:0][DATA_BITS-1:0] factor_mantissa;
  logic [3:0][3:0][EXP_BITS-1:0]  factor_exponent;
  logic [3:0][3:0][23:0]          q_factor_mantissa;
  logic [3:0][DATA_BITS-1:0]      q_out;
  logic [3:0]                     q_valid;
  logic [3:0][1:0]                q_slot;
  logic [3:0][SUM_BITS-1:0]       sum_out;
  logic [3:0]                     sum_valid;
  logic [3:0][1:0]                sum_slot;
  logic [3:0][U_BITS-1:0]         diag_out;
  logic [3:0]                     diag_valid;
  logic [3:0][1:0]                diag_slot;

  // Output unit
  logic                obuf_room;
  logic [TAG_BITS-1:0] obuf_tag;
  logic                obuf_reserve;
  logic                fin_valid;
  logic [TAG_BITS-1:0] fin_tag;
  logic [2:0]          fin_index;
  logic [63:0]         fin_data;
  logic [3:0]          array_saturation;
  logic                fin_saturated;
  logic                obuf_has_solution;
  logic                solved_pulse;
  logic                sat_pulse;

  // Synchronize each reset in its own domain
  evd_reset_sync u_core_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_n_sync(core_reset_n)
  );

  evd_reset_sync u_ring_reset_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .test_mode(test_mode),
    .rst_n_sync(ring_reset_n)
  );

  evd_ibuf u_ibuf (
    .clk(clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_last(in_last),
    .in_data(in_data),
    .ibuf_avail(ibuf_avail),
    .ibuf_next_base(ibuf_next_base),
    .ibuf_admit(ibuf_admit),
    .ibuf_rd_en(ibuf_rd_en),
    .ibuf_rd_addr(ibuf_rd_addr),
    .ibuf_rd_data(ibuf_rd_data),
    .ibuf_release(ibuf_release),
    .ibuf_has_matrix(ibuf_has_matrix),
    .drop_pulse(drop_pulse)
  );

  evd_sched u_sched (
    .clk(clk),
    .rst_n(core_reset_n),
    .phase(phase),
    .ibuf_avail(ibuf_avail),
    .ibuf_next_base(ibuf_next_base),
    .ibuf_admit(ibuf_admit),
    .ibuf_rd_en(ibuf_rd_en),
    .ibuf_rd_addr(ibuf_rd_addr),
    .ibuf_rd_data(ibuf_rd_data),
    .ibuf_release(ibuf_release),
    .obuf_room(obuf_room),
    .obuf_tag(obuf_tag),
    .obuf_reserve(obuf_reserve),
    .iter_count(iter_count),
    .slot_active(slot_active),
    .array_busy(array_busy),
    .rbuf_rd_en(rbuf_rd_en),
    .rbuf_rd_addr(rbuf_rd_addr),
    .rbuf_rd_data(rbuf_rd_data),
    .qbuf_rd_en(qbuf_rd_en),
    .qbuf_rd_addr(qbuf_rd_addr),
    .qbuf_rd_data(qbuf_rd_data),
    .slot_first(slot_first),
    .slot_parity(slot_parity),
    .slot_last(slot_last),
    .slot_tag(slot_tag),
    .col_data(col_data),
    .col_valid(col_valid)
  );

  evd_array u_array (
    .clk(clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .phase(phase),
    .col_data(col_data),
    .col_valid(col_valid),
    .factor_mantissa(factor_mantissa),
    .factor_exponent(factor_exponent),
    .q_factor_mantissa(q_factor_mantissa),
    .q_out(q_out),
    .q_valid(q_valid),
    .q_slot(q_slot),
    .sum_out(sum_out),
    .sum_valid(sum_valid),
    .sum_slot(sum_slot),
    .diag_out(diag_out),
    .diag_valid(diag_valid),
    .diag_slot(diag_slot),
    .saturation(array_saturation)
  );

  evd_rescale u_rescale (
    .clk(clk),
    .scan_en(scan_en),
    .rst_n(core_reset_n),
    .phase(phase),
    .slot_active(slot_active),
    .slot_first(slot_first),
    .slot_parity(slot_parity),
    .slot_last(slot_last),
    .slot_tag(slot_tag),
    .q_out(q_out),
    .q_valid(q_valid),
    .sum_out(sum_out),
    .sum_valid(sum_valid),
    .diag_out(diag_out),
    .diag_valid(diag_valid),
    .array_saturation(array_saturation),
    .factor_mantissa(factor_mantissa),
    .factor_exponent(factor_exponent),
    .q_factor_mantissa(q_factor_mantissa),
    .rbuf_rd_en(rbuf_rd_en),
    .rbuf_rd_addr(rbuf_rd_addr),
    .rbuf_rd_data(rbuf_rd_data),
    .qbuf_rd_en(qbuf_rd_en),
    .qbuf_rd_addr(qbuf_rd_addr),
    .qbuf_rd_data(qbuf_rd_data),
    .fin_valid(fin_valid),
    .fin_tag(fin_tag),
    .fin_index(fin_index),
    .fin_data(fin_data),
    .fin_saturated(fin_saturated)
  );

  evd_obuf u_obuf (
    .clk(clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .obuf_room(obuf_room),
    .obuf_tag(obuf_tag),
    .obuf_reserve(obuf_reserve),
    .fin_valid(fin_valid),
    .fin_tag(fin_tag),
    .fin_index(fin_index),
    .fin_data(fin_data),
    .fin_saturated(fin_saturated),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_last(out_last),
    .out_data(out_data),
    .obuf_has_solution(obuf_has_solution),
    .solved_pulse(solved_pulse),
    .sat_pulse(sat_pulse)
  );

  evd_ring u_ring (
    .clk(clk),
    .rst_n(core_reset_n),
    .drop_pulse(drop_pulse),
    .sat_pulse(sat_pulse),
    .solved_pulse(solved_pulse),
    .slot_active(slot_active),
    .array_busy(array_busy),
    .ibuf_has_matrix(ibuf_has_matrix),
    .obuf_has_solution(obuf_has_solution),
    .iter_count(iter_count),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_reset_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_ready(ring_in_ready),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_ready(ring_out_ready),
    .ring_out_data(ring_out_data)
  );

  // Scan chains are stitched by the flow
  assign scan_out = '0;

endmodule
