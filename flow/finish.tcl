# EVD fill and final database

source flow/setup.tcl
source flow/common.tcl
flow_load route
set ::clock_tree_built 1
flow_read_sdc constraints/evd_func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# M8 and M9 carry only the grid, and the platform gives them no resistance.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_thread_count $::env(FLOW_THREADS)

set block [ord::get_db_block]

# Fill the rows. Decap cells can break spacing to wires laid before them, so only plain fillers go in.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
check_placement
global_connect
flow_check_supplies

# Count cells and area, leaving out taps and fillers
set cells 0
set slvt 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[flow_um [$master getWidth]] * [flow_um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_SPACER"} {
    continue
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
  }
}
set core [$block getCoreArea]
set core_area [expr {[flow_um [$core dx]] * [flow_um [$core dy]]}]
set utilization [expr {($cell_area + $tap_area + $macro_area) / $core_area}]
set report [open $build/final.cells w]
puts $report "cells $cells"
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "utilization %.4f" $utilization]
puts $report [format "slvt_share %.4f" [expr {double($slvt) / $cells}]]
close $report
puts [format "FLOW final: %d cells, %.1f um2, utilization %.1f%%, %.1f%% SLVT" \
  $cells $cell_area [expr {100 * $utilization}] [expr {100.0 * $slvt / $cells}]]

flow_save final
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $build/final.v
write_sdc $build/final.sdc

# Give the cut layers the platform's via resistance in ohms, which the technology LEF leaves out
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# Extract the wires once for both corners, since the kit has a single set of rules
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner {slow fast} {
  write_spef $build/final_$corner.spef
  read_spef -corner $corner $build/final_$corner.spef
}
flow_report_timing final

# Write skew and insertion delay on the extracted wires
set report $build/final_clock.rpt
file delete $report
foreach corner {slow fast} {
  tee -file $report -append -quiet [list report_clock_skew -corner $corner -digits 1]
  tee -file $report -append -quiet [list report_clock_latency -corner $corner -digits 1]
}
puts "FLOW wrote $report"
