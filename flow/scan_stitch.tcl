# EVD scan chain stitching

source flow/setup.tcl
source flow/common.tcl
flow_load spares

set block [ord::get_db_block]

proc single_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { lappend inputs $iterm }
  }
  if {[llength $inputs] == 1} { return [lindex $inputs 0] }
  return ""
}

proc is_inverter {inst} {
  string match INV* [[$inst getMaster] getName]
}

proc is_buffer {inst} {
  string match BUF* [[$inst getMaster] getName]
}

# Follow a clock pin back through buffers and clock gates to its port
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_buffer $inst] || [is_inverter $inst]} {
      set net [[single_input $inst] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# The synchronizer stage that drives a flop's D, directly or through one buffer or inverter
proc feeding_stage {inst stages} {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} { return "" }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { return "" }
  set source [$driver getInst]
  if {[is_buffer $source] || [is_inverter $source]} {
    set net [[single_input $source] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set source [$driver getInst]
  }
  if {[dict exists $stages [$source getName]]} { return [$source getName] }
  return ""
}

proc reconnect {iterm net} {
  if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  $iterm connect $net
}

proc location {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Sort the scan flops by clock and find the synchronizer stages
set domains {}
set stages {}
foreach inst [$block getInsts] {
  if {![flow_is_scan_flop $inst]} continue
  set port [clock_port [$inst findITerm CLK]]
  if {$port eq ""} { flow_fail "no clock port found for [$inst getName]" }
  dict lappend domains $port $inst
  if {[string match $scan_sync_pattern [$inst getName]]} { dict set stages [$inst getName] $inst }
}
foreach port [dict keys $domains] {
  if {$port ni {clk ring_clk}} { flow_fail "scan flops on unexpected clock $port" }
}

# Keep each synchronizer's stages together and in order, so that no chain ends on a first stage
set next {}
dict for {name inst} $stages {
  set previous [feeding_stage $inst $stages]
  if {$previous ne ""} { dict set next $previous $name }
}
set heads {}
dict for {name inst} $stages {
  if {[feeding_stage $inst $stages] eq ""} { lappend heads $name }
}

proc units_of {flops} {
  global stages next
  set units {}
  foreach inst $flops {
    set name [$inst getName]
    if {[dict exists $stages $name] && [feeding_stage $inst $stages] ne ""} continue
    set members [list $inst]
    while {[dict exists $next $name]} {
      set name [dict get $next $name]
      lappend members [dict get $stages $name]
    }
    lappend units [concat [location $inst] [list $members]]
  }
  return $units
}

proc unit_size {units} {
  set size 0
  foreach unit $units { incr size [llength [lindex $unit 2]] }
  return $size
}

# Cut the units into columns of equal flop count, west to east
proc columns {units count} {
  set sorted [lsort -integer -index 0 $units]
  set total [unit_size $sorted]
  set columns {}
  set column {}
  set filled 0
  foreach unit $sorted {
    lappend column $unit
    incr filled [llength [lindex $unit 2]]
    if {[llength $columns] < $count - 1 && $filled >= $total * ([llength $columns] + 1) / double($count)} {
      lappend columns $column
      set column {}
    }
  }
  lappend columns $column
  return $columns
}

# Run up the west half of a column and back down the east half, so both ends lie by the south edge
proc snake {column} {
  set by_x [lsort -integer -index 0 $column]
  set half [expr {[llength $by_x] / 2}]
  set up [lsort -integer -index 1 [lrange $by_x 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 1 [lrange $by_x $half end]]
  set flops {}
  foreach unit [concat $up $down] { lappend flops {*}[lindex $unit 2] }
  return $flops
}

set chains {}
foreach {port count} [list clk $scan_core_chains ring_clk $scan_ring_chains] {
  if {![dict exists $domains $port]} { flow_fail "no scan flops on $port" }
  foreach column [columns [units_of [dict get $domains $port]] $count] {
    lappend chains [list $port [snake $column]]
  }
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} { flow_fail "no port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# Whether the value inverts between two flops over a net, counting buffers and inverters
proc inverts {from net} {
  set polarity 1
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {$inst eq $from} break
    if {[is_inverter $inst]} { set polarity [expr {!$polarity}] }
    set net [[single_input $inst] getNet]
  }
  return $polarity
}

# Stitch each chain and drive its scan output
set report [open $build/scan_chains.rpt w]
puts $report "chains [llength $chains]"
set index 0
foreach chain $chains {
  lassign $chain port flops
  set length [llength $flops]
  if {$length > $scan_chain_limit} { flow_fail "chain $index holds $length flops" }
  set scan_in "scan_in\[$index\]"
  set scan_out "scan_out\[$index\]"
  reconnect [[lindex $flops 0] findITerm SI] [port_net $scan_in]

  set lines [list "  flop [string map {\\ {}} [[lindex $flops 0] getName]] from $scan_in direct"]
  set inversions 0
  set previous ""
  foreach inst $flops {
    if {$previous ne ""} {
      if {[dict exists $stages [$inst getName]] && [feeding_stage $inst $stages] eq [$previous getName]} {
        set net [[$inst findITerm D] getNet]
      } else {
        set net [output_net $previous]
      }
      reconnect [$inst findITerm SI] $net
      set invert [inverts $previous $net]
      incr inversions $invert
      lappend lines "  flop [string map {\\ {}} [$inst getName]] from previous [expr {$invert ? "inverting" : "direct"}]"
    }
    set previous $inst
  }
  lappend lines "  port $scan_out from previous inverting"
  incr inversions

  set net [port_net $scan_out]
  set driver [$net getFirstOutput]
  set last [output_net $previous]
  if {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
    reconnect [single_input [$driver getInst]] $last
  } else {
    if {$driver ne "NULL"} { $driver disconnect }
    set bterm [$block findBTerm $scan_out]
    $bterm disconnect
    $bterm connect $last
  }

  puts $report "chain $index clock $port length $length scan_in $scan_in scan_out $scan_out inversions $inversions"
  puts $report [join $lines \n]
  puts "FLOW chain $index on $port: $length flops"
  incr index
}
close $report

# Drop tie cells that drive nothing now
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      odb::dbInst_destroy $inst
    } elseif {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
    break
  }
}

# Every scan flop sits on exactly one chain
set stitched 0
foreach chain $chains { incr stitched [llength [lindex $chain 1]] }
set total 0
dict for {port flops} $domains { incr total [llength $flops] }
if {$stitched != $total} { flow_fail "$stitched of $total scan flops are stitched" }
puts "FLOW stitched $total flops into [llength $chains] chains"

# Legalize, so that the stitched layout can be checked
detailed_placement
check_placement
flow_save stitch
write_verilog -remove_cells {TAPCELL*} $build/stitch.v
