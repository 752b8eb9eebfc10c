# EVD routing

source flow/setup.tcl
source flow/common.tcl
flow_load cts
set ::clock_tree_built 1
flow_read_sdc constraints/evd_func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# M8 and M9 carry only the grid, and the platform gives them no resistance.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set min_clock_layer M4
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_thread_count $::env(FLOW_THREADS)

# Route globally and read the congestion
set congestion $build/route_congestion.rpt
tee -variable messages [list global_route -congestion_report_file $congestion -verbose]
if {![regexp -line {^Total\s+\d+\s+\d+\s+([0-9.]+)%\s+(\d+) /\s+(\d+) /\s+(\d+)} $messages -> usage horizontal vertical overflow]} {
  flow_fail "global routing printed no congestion summary"
}
puts "FLOW groute usage $usage%, overflow $overflow"
if {$overflow} { flow_fail "global routing left an overflow of $overflow" }

estimate_parasitics -global_routing
flow_report_timing groute

# Repair on the global routes and route the changed nets again
if {[info exists ::env(FLOW_REPAIR_HOOK)]} { source $::env(FLOW_REPAIR_HOOK) }
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -end_incremental
global_connect
flow_check_supplies

estimate_parasitics -global_routing
flow_report_timing groute_repaired

# Cure antennas on the global routes. The kit has no diode cell, so only bridges can serve.
set antennas [check_antennas]
puts "FLOW groute antenna violations $antennas"
if {$antennas} {
  repair_antennas -jumper_only
}

# Route in detail
set drc_report $build/route_drc.rpt
detailed_route -output_drc $drc_report -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer -verbose 1
flow_save route

# Count what the router left
set handle [open $drc_report]
set violations [regexp -all -line {^violation type:} [read $handle]]
close $handle
set antennas [check_antennas]
set report [open $build/route.rpt w]
foreach {name value} [list groute_usage_pct $usage groute_overflow $overflow drc_violations $violations \
                          antenna_violations $antennas] {
  puts $report "$name $value"
  puts "FLOW route $name $value"
}
close $report

# Give the cut layers the platform's via resistance in ohms, which the technology LEF leaves out
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# Time the routed design on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/route.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/route.spef
}
flow_report_timing route
