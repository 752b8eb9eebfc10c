# EVD scan shift mode

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Shift mode holds every flop in scan shifting
set_case_analysis 1 [get_ports scan_en]

# Shift mode passes the resets around their synchronizers
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] evd_common.sdc]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# Core clock ports
set core_inputs [concat $stream_inputs $core_scan_inputs [get_ports rst_n]]
set core_outputs [concat $stream_outputs $core_scan_outputs]
set_input_delay {*}$core_outside -max 4500 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 4500 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# Ring clock ports
set ring_side_inputs [concat $ring_inputs $ring_scan_input [get_ports ring_rst_n]]
set ring_side_outputs [concat $ring_outputs $ring_scan_output]
set_input_delay {*}$ring_outside -max 4500 $ring_side_inputs
set_input_delay {*}$ring_outside -min 0 $ring_side_inputs
set_output_delay {*}$ring_outside -max 4500 $ring_side_outputs
set_output_delay {*}$ring_outside -min 0 $ring_side_outputs

source [file join [file dirname [info script]] evd_crossings.sdc]
