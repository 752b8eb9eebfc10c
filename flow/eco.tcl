# EVD timing ECO

source flow/setup.tcl
source flow/common.tcl
flow_load final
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

set block [ord::get_db_block]

# Read the parasitics of a sign-off run if its folder is given, else those of the final stage
foreach {corner kit_corner} {slow SS fast FF} {
  if {[info exists ::env(FLOW_ECO_PARASITICS)]} {
    set spef $::env(FLOW_ECO_PARASITICS)/$kit_corner.spef
  } else {
    set spef $build/final_$corner.spef
  }
  read_spef -corner $corner $spef
  puts "FLOW read $spef"
}
flow_report_timing eco_start

# Each signal net with its pins, their cells and places, to find what the repair touched
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set list {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend list [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    dict set pins [$net getName] [lsort $list]
  }
  return $pins
}

proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $places
}

# Remove the fillers by name. The decap cells are of the same class, and stay.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
}
set before [net_pins]
set places [cell_places]

# Repair limits, setup at the slow corner and hold at the fast one
if {[info exists ::env(FLOW_REPAIR_HOOK)]} { source $::env(FLOW_REPAIR_HOOK) }
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# Legalize only the new and resized cells
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $places $name]} continue
  if {[dict get $places $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
  $inst setPlacementStatus LOCKED
  lappend held $inst
}
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
check_placement

# Take the wires off every net whose pins changed or moved
set touched {}
dict for {name pins} [net_pins] {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  lappend touched $name
}
puts "FLOW eco touched [llength $touched] nets"
global_route -end_incremental

# Route the touched nets. A routed block can stop on a pin without access (DRT-1231) on a net the repair never
# touched, so the wires of the nets named in that error are taken off as well and the route runs once more.
set drc_report $build/eco_drc.rpt
set routed [catch {tee -variable messages [list detailed_route -output_drc $drc_report \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1]} failure]
if {$routed} {
  if {![string match *DRT-1231* "$failure $messages"]} { flow_fail "detailed routing failed: $failure" }
  foreach {-> name} [regexp -all -inline {[Nn]et\s+(\S+)} "$failure $messages"] {
    set net [$block findNet [string trim $name "',."]]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  detailed_route -output_drc $drc_report -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer -verbose 1
}

# Fill the rows again
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
check_placement
global_connect
flow_check_supplies

flow_save eco
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $build/eco.v
write_sdc $build/eco.sdc

# Count what the router left
set handle [open $drc_report]
set violations [regexp -all -line {^violation type:} [read $handle]]
close $handle
puts "FLOW eco drc_violations $violations"
puts "FLOW eco antenna_violations [check_antennas]"

# Give the cut layers the platform's via resistance in ohms, which the technology LEF leaves out
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# Time the patched design on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner {slow fast} {
  write_spef $build/eco_$corner.spef
  read_spef -corner $corner $build/eco_$corner.spef
}
flow_report_timing eco
