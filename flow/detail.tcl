# EVD detailed placement and repair

source flow/setup.tcl
source flow/common.tcl
flow_load stitch
flow_read_sdc constraints/evd_func.sdc
source $platform/setRC.tcl

# M8 and M9 carry only the grid, and the platform gives them no resistance.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_thread_count $::env(FLOW_THREADS)

# Buffer the ports, those under case analysis by hand
buffer_ports -buffer_cell $port_buffer
foreach port {scan_en test_mode} {
  insert_buffer -buffer_cell $port_buffer -net $port -buffer_name ${port}_buffer -net_name ${port}_buffered
}

# Repair slew, capacitance and fanout, then legalize
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
flow_report_timing design

# Repair setup at the slow corner and hold at the fast one
if {[info exists ::env(FLOW_REPAIR_HOOK)]} { source $::env(FLOW_REPAIR_HOOK) }
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
flow_report_timing detail
flow_check_constrained

# Count threshold flavors
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}
set report [open $build/detail.cells w]
puts $report "cells $cells"
puts $report "slvt_cells $slvt"
puts $report [format "slvt_share %.4f" [expr {double($slvt) / $cells}]]
close $report
puts [format "FLOW detail: %d cells, %.1f%% SLVT" $cells [expr {100.0 * $slvt / $cells}]]

# Join the new buffers to the supplies
global_connect
flow_check_supplies

flow_save detail
write_verilog -remove_cells {TAPCELL*} $build/detail.v
