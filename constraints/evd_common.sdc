# EVD constraints shared by all modes

# Port groups
set stream_inputs [get_ports {in_valid in_last in_data[*] out_ready}]
set stream_outputs [get_ports {in_ready out_valid out_last out_data[*]}]
set ring_inputs [get_ports {ring_in_valid ring_in_data[*] ring_out_ready}]
set ring_outputs [get_ports {ring_in_ready ring_out_valid ring_out_data[*]}]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
                                 scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
                                  scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set ring_scan_input [get_ports {scan_in[16]}]
set ring_scan_output [get_ports {scan_out[16]}]

# Loads
set_load 3.0 [concat $stream_outputs $stream_inputs]
set_load 10.0 [concat $ring_inputs $ring_outputs $core_scan_inputs $core_scan_outputs $ring_scan_input $ring_scan_output]
set_load 10.0 [get_ports {clk ring_clk rst_n ring_rst_n scan_en test_mode}]

# Drivers
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# Design rules
set_max_fanout 32 [current_design]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM and register file models exist only at the typical corner, so their delays carry 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
