rtl/evd_pkg.sv
rtl/evd_sync.sv
rtl/evd_reset_sync.sv
rtl/evd_clock_gate.sv
rtl/evd_sram_sp.sv
rtl/evd_rf_1r1w.sv
rtl/evd_handshake.sv
rtl/evd_ring.sv
rtl/evd_ibuf.sv
rtl/evd_obuf.sv
rtl/evd_sched.sv
rtl/evd_rsqrt.sv
rtl/evd_column_multiplier.sv
rtl/evd_vector_accumulator.sv
rtl/evd_boundary_cell.sv
rtl/evd_internal_cell.sv
rtl/evd_array.sv
rtl/evd_rescale.sv
rtl/evd.sv
