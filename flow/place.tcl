# EVD global placement

source flow/setup.tcl
source flow/common.tcl
flow_load scan
flow_read_sdc constraints/evd_func.sdc
source $platform/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer

set_thread_count $::env(FLOW_THREADS)
global_placement -timing_driven -routability_driven -density $place_density

estimate_parasitics -placement
flow_report_timing place
flow_check_constrained
flow_save place

# Write the netlist before cloning, which the copies are proved against
write_verilog -remove_cells {TAPCELL*} $build/place.v
