# EVD abstract, netlists and scan chains

source flow/setup.tcl
source flow/common.tcl
set final [expr {[info exists ::env(FLOW_FINAL)] ? $::env(FLOW_FINAL) : "final"}]
set handoff $build/handoff
file mkdir $handoff
flow_load $final
set block [ord::get_db_block]

# Write the abstract and both netlists
write_abstract_lef -bloat_occupied_layers $handoff/evd.lef
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $handoff/evd.v
write_verilog -include_pwr_gnd -remove_cells {FILLER*} $handoff/evd_pg.v
puts "FLOW wrote the abstract and the netlists in $handoff"

# Buffers and inverters by their Liberty function
proc repeater_kind {inst} {
  global repeater_kinds
  set master [[$inst getMaster] getName]
  if {![info exists repeater_kinds($master)]} {
    set cell [lindex [get_lib_cells -quiet */$master] 0]
    set repeater_kinds($master) none
    if {$cell ne ""} {
      if {[get_property $cell is_buffer]} { set repeater_kinds($master) buffer }
      if {[get_property $cell is_inverter]} { set repeater_kinds($master) inverter }
    }
  }
  return $repeater_kinds($master)
}

proc output_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} { flow_fail "[$inst getName]/$pin drives nothing" }
  return $net
}

# Follow a net through buffers and inverters to the scan inputs and scan outputs that it reaches.
# Each result is {kind name inverted}, kind being flop or port.
proc scan_loads {net} {
  set found {}
  set pending [list $net 0]
  while {[llength $pending]} {
    set pending [lassign $pending net inverted]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out\[*\]} [$bterm getName]]} {
        lappend found [list port [$bterm getName] $inverted]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[flow_is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst $inverted]
      } else {
        switch [repeater_kind $inst] {
          buffer { lappend pending [output_net $inst Y] $inverted }
          inverter { lappend pending [output_net $inst Y] [expr {!$inverted}] }
        }
      }
    }
  }
  return $found
}

# Read the chains that the stitch stage wrote, to hold the traced chains to them
set handle [open $build/scan_chains.rpt]
set stitched {}
foreach line [split [read $handle] \n] {
  if {[regexp {^chain ([0-9]+) clock (\S+) length ([0-9]+) scan_in (\S+) scan_out (\S+) inversions ([0-9]+)} $line -> \
        index clock length scan_in scan_out inversions]} {
    dict set stitched $index [list $clock $length $scan_in $scan_out {} $inversions]
  } elseif {[regexp {^  flop (\S+) from (\S+) (inverting|direct)} $line -> name from polarity]} {
    set entry [dict get $stitched $index]
    lset entry 4 [concat [lindex $entry 4] [list [list $name [expr {$polarity eq "inverting"}]]]]
    dict set stitched $index $entry
  }
}
close $handle
if {![dict size $stitched]} { flow_fail "no chains in $build/scan_chains.rpt" }

# Trace every chain from its scan input to its scan output in the final netlist
set rows {}
set table {}
set traced_flops 0
dict for {index entry} $stitched {
  lassign $entry clock length scan_in scan_out expected inversions
  set port [$block findBTerm $scan_in]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} { flow_fail "no net on $scan_in" }
  set loads [scan_loads [$port getNet]]
  set cells {}
  set state 0
  while 1 {
    if {[llength $loads] != 1} {
      flow_fail "chain $index: [llength $loads] scan loads after [llength $cells] flops, one expected"
    }
    lassign [lindex $loads 0] kind target hop
    set state [expr {$state ^ $hop}]
    if {$kind eq "port"} break
    set name [string map {\\ {}} [$target getName]]
    lappend cells [list $name [[$target getMaster] getName] $state]
    # The scan flops have only QN, so the next input sees the complement of the stored bit
    set loads [scan_loads [output_net $target QN]]
    set state [expr {!$state}]
  }
  if {$target ne $scan_out} { flow_fail "chain $index ends on $target, not $scan_out" }
  if {[llength $cells] != $length} { flow_fail "chain $index holds [llength $cells] flops, the stitch report $length" }
  set reported_state 0
  foreach cell $cells reported $expected {
    lassign $cell name master cell_state
    lassign $reported reported_name reported_hop
    if {$name ne $reported_name} { flow_fail "chain $index: $name where the stitch report has $reported_name" }
    set reported_state [expr {$reported_state ^ $reported_hop}]
    if {$cell_state != $reported_state} { flow_fail "chain $index: $name differs in polarity from the stitch report" }
  }
  if {$state != $inversions % 2} { flow_fail "chain $index differs in polarity at $scan_out from the stitch report" }
  lappend rows [list $index $clock $length $scan_in $scan_out $state]
  dict set table $index $cells
  incr traced_flops $length
}

# Every scan flop sits on a traced chain
set scan_flops 0
foreach inst [$block getInsts] {
  if {[flow_is_scan_flop $inst]} { incr scan_flops }
}
if {$traced_flops != $scan_flops} { flow_fail "$traced_flops of $scan_flops scan flops traced" }

# Write the chain table
set path $handoff/evd_scan_chains.txt
set handle [open $path w]
puts $handle "# EVD scan chains, traced in the netlist of the layout $final"
puts $handle "# chain INDEX CLOCK LENGTH SCAN_IN SCAN_OUT INVERTED"
puts $handle "# cell INDEX POSITION INSTANCE CELL INVERTED"
puts $handle "# POSITION counts from 1 at the scan input. INVERTED is 1 on a cell line where the flop stores the"
puts $handle "# complement of the bit shifted in at SCAN_IN, and on a chain line where SCAN_OUT shows the complement."
puts $handle "# Shift: scan_en 1, test_mode 1, one rising edge of CLOCK per bit. Capture: scan_en 0, test_mode 1."
foreach row $rows {
  puts $handle "chain [join $row]"
}
dict for {index cells} $table {
  set position 1
  foreach cell $cells {
    lassign $cell name master state
    puts $handle "cell $index $position $name $master $state"
    incr position
  }
}
close $handle
puts "FLOW traced [llength $rows] chains, $traced_flops flops, into $path"

# Write the spare cell table: every cell of a spare cluster with its cell, place and region
set path $handoff/evd_spares.txt
set handle [open $path w]
puts $handle "# EVD spare cells in the layout $final"
puts $handle "# INSTANCE CELL KIND X_UM Y_UM ORIENT REGION"
puts $handle "# KIND is gate (inputs tied low, output open), flop (D tied low, clock, scan enable and scan links in"
puts $handle "# place) or clock_gate (enable tied low, test enable on scan_en, output open). REGION is the unit whose"
puts $handle "# registers lead the tile, and its tile column and row counted from the south-west corner."
set spares 0
foreach inst [lsort -command flow_by_name [$block getInsts]] {
  set name [$inst getName]
  if {![regexp {^spare_([a-z]+)_([0-9]+)_([0-9]+)_} $name -> unit column row]} continue
  set master [[$inst getMaster] getName]
  if {[string match TIE* $master]} continue
  if {[flow_is_scan_flop $inst]} {
    set kind flop
  } elseif {[string match ICG* $master]} {
    set kind clock_gate
  } else {
    set kind gate
  }
  lassign [$inst getLocation] x y
  puts $handle [format "%s %s %s %.3f %.3f %s %s_%s_%s" $name $master $kind [flow_um $x] [flow_um $y] \
    [$inst getOrient] $unit $column $row]
  incr spares
}
close $handle
if {$spares == 0} { flow_fail "no spare cells in the layout $final" }
puts "FLOW wrote $spares spare cells into $path"
