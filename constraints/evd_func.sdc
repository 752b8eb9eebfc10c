# EVD functional mode

# Clocks
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Functional mode holds scan shifting off
set_case_analysis 0 [get_ports scan_en]

# Functional mode keeps the reset synchronizers in the path
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] evd_common.sdc]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# Streams, west edge
set_input_delay {*}$core_outside -max 380 $stream_inputs
set_input_delay {*}$core_outside -min 0 $stream_inputs
set_output_delay {*}$core_outside -max 380 $stream_outputs
set_output_delay {*}$core_outside -min 0 $stream_outputs

# Ring, south edge
set_input_delay {*}$ring_outside -max 4500 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 4500 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# Resets
set_input_delay {*}$core_outside -max 380 [get_ports rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports rst_n]
set_input_delay {*}$ring_outside -max 4500 [get_ports ring_rst_n]
set_input_delay {*}$ring_outside -min 0 [get_ports ring_rst_n]

# Scan data, idle in this mode
set_input_delay {*}$core_outside -max 380 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 380 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$ring_outside -max 4500 $ring_scan_input
set_input_delay {*}$ring_outside -min 0 $ring_scan_input
set_output_delay {*}$ring_outside -max 4500 $ring_scan_output
set_output_delay {*}$ring_outside -min 0 $ring_scan_output

source [file join [file dirname [info script]] evd_crossings.sdc]

