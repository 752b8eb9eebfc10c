# EVD spare cells

source flow/setup.tcl
source flow/common.tcl
flow_load clone

set block [ord::get_db_block]
set db [ord::get_db]

proc master_of {name} {
  set master [$::db findMaster $name]
  if {$master eq "NULL"} { flow_fail "no cell $name" }
  return $master
}

# Name the unit that a register belongs to, from its hierarchical name
proc unit_of {name} {
  set name [string map {\\ {}} $name]
  if {[regexp {^u_array\.u_bc[0-9]} $name]} { return boundary }
  if {[regexp {^u_array\.u_ic[0-9]+} $name]} { return internal }
  if {[regexp {^u_array\.} $name]} { return array }
  foreach {prefix unit} {u_ibuf. input u_sched. scheduler u_rescale. rescale u_obuf. output u_ring. ring} {
    if {[string first $prefix $name] == 0} { return $unit }
  }
  return ""
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Count each tile's registers by unit, and the ring's and the gated branches' clock nets near it
set core [$block getCoreArea]
set tile [flow_dbu $spare_tile]
set columns [expr {int(ceil(double([$core dx]) / $tile))}]
set rows [expr {int(ceil(double([$core dy]) / $tile))}]
set tiles {}
set gates_of_group {0 {} 1 {}}
set parts 3
set part [expr {$tile / $parts}]
set filled {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  lassign [centre $inst] x y
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    for {set px [expr {([$box xMin] - [$core xMin]) / $part}]} {$px * $part < [$box xMax] - [$core xMin]} {incr px} {
      for {set py [expr {([$box yMin] - [$core yMin]) / $part}]} {$py * $part < [$box yMax] - [$core yMin]} {incr py} {
        dict set filled "$px $py" 1e18
      }
    }
    continue
  }
  set key "[expr {($x - [$core xMin]) / $part}] [expr {($y - [$core yMin]) / $part}]"
  dict set filled $key [expr {([dict exists $filled $key] ? [dict get $filled $key] : 0) + double([$box dx]) * [$box dy]}]
  if {[string match ICG* $master]} {
    if {[regexp {g_group\\?\[([01])\\?\]} [$inst getName] -> group]} {
      dict lappend gates_of_group $group $inst
    }
    continue
  }
  if {![flow_is_scan_flop $inst]} continue
  set unit [unit_of [$inst getName]]
  if {$unit eq ""} continue
  set column [expr {min($columns - 1, ($x - [$core xMin]) / $tile)}]
  set row [expr {min($rows - 1, ($y - [$core yMin]) / $tile)}]
  set key "$column $row"
  dict update tiles $key entry {
    dict incr entry $unit
    dict lappend entry points [list $x $y]
  }
}

# Give each of the tiles that hold the most registers one cluster, named by its leading unit, so that the count
# of clusters does not follow the placement
set ranked [lsort -integer -decreasing -index 1 [lmap key [dict keys $tiles] {
  list $key [llength [dict get $tiles $key points]]
}]]
set clusters {}
foreach pair [lrange $ranked 0 [expr {$spare_clusters - 1}]] {
  set key [lindex $pair 0]
  set entry [dict get $tiles $key]
  set leading ""
  set most 0
  dict for {unit count} $entry {
    if {$unit eq "points"} continue
    if {$count > $most} { set leading $unit; set most $count }
  }
  lassign $key column row

  # Put the cluster in the emptiest ninth of its tile, so that legalizing it moves the least of the logic
  set best ""
  for {set px [expr {$column * $parts}]} {$px < ($column + 1) * $parts} {incr px} {
    for {set py [expr {$row * $parts}]} {$py < ($row + 1) * $parts} {incr py} {
      if {[$core xMin] + ($px + 1) * $part > [$core xMax] || [$core yMin] + ($py + 1) * $part > [$core yMax]} continue
      set area [expr {[dict exists $filled "$px $py"] ? [dict get $filled "$px $py"] : 0}]
      if {$best eq "" || $area < $best} {
        set best $area
        set cluster_x [expr {[$core xMin] + $px * $part + $part / 2}]
        set cluster_y [expr {[$core yMin] + $py * $part + $part / 2}]
      }
    }
  }
  if {$best eq ""} continue
  lappend clusters [list $leading $column $row $cluster_x $cluster_y]
}
set clusters [lsort -index 0 [lsort -integer -index 2 [lsort -integer -index 1 $clusters]]]
puts "FLOW [llength $clusters] spare clusters in [dict size $tiles] tiles with registers"

# Find the clock nets that spare flops join
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { flow_fail "no net on port $name" }
  $bterm getNet
}
set clk_net [port_net clk]
set ring_clk_net [port_net ring_clk]
set scan_en_net [port_net scan_en]

proc nearest_gate {group x y} {
  set best ""
  set distance 0
  foreach inst [dict get $::gates_of_group $group] {
    lassign [centre $inst] gate_x gate_y
    set here [expr {abs($gate_x - $x) + abs($gate_y - $y)}]
    if {$best eq "" || $here < $distance} { set best $inst; set distance $here }
  }
  if {$best eq ""} { flow_fail "no clock gate of group $group" }
  [$best findITerm GCLK] getNet
}

proc add_cell {name master x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [master_of $master] $name]
  if {$inst eq "NULL"} { flow_fail "cannot create $name" }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc tie_net {name x y} {
  set tie [add_cell ${name}_tie $::spare_tie $x $y]
  set net [odb::dbNet_create [ord::get_db_block] ${name}_low]
  [$tie findITerm L] connect $net
  lappend ::untouched $tie
  return $net
}

# Place each cluster at its tile's register centroid. Gates take every input from a tie cell and leave the
# output open, under dont_touch. Flops take only D from a tie cell, and clock gates only the enable, so that
# the clock tree, the scan enable tree and the stitch reach them as they reach the design's own.
set counts {gates 0 flops 0 clock_gates 0 ties 0}
set untouched {}
set spare_flops {}
foreach cluster $clusters {
  lassign $cluster unit column row x y
  set prefix [format "spare_%s_%d_%d" $unit $column $row]
  set ties [list [tie_net ${prefix}_a $x $y] [tie_net ${prefix}_b $x $y]]
  dict incr counts ties 2
  set pins 0
  foreach {master count} $spare_gates {
    for {set n 0} {$n < $count} {incr n} {
      set kind [string tolower [regsub {_ASAP7.*$} $master {}]]
      set inst [add_cell ${prefix}_${kind}_$n $master $x $y]
      lappend untouched $inst
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        $iterm connect [lindex $ties [expr {$pins % 2}]]
        incr pins
      }
      dict incr counts gates
    }
  }

  # Clock each flop pair from the free clock and a gated branch, or from ring_clk in the ring node
  if {$unit eq "ring"} {
    set clocks [list $ring_clk_net $ring_clk_net]
  } else {
    set clocks [list $clk_net [nearest_gate [expr {($column + $row) % 2}] $x $y]]
  }
  set n 0
  foreach clock $clocks {
    set inst [add_cell ${prefix}_flop_$n $spare_flop $x $y]
    lappend spare_flops [list [$inst getName] [$clock getName]]
    [$inst findITerm D] connect [lindex $ties [expr {$n % 2}]]
    [$inst findITerm CLK] connect $clock
    [$inst findITerm SE] connect $scan_en_net
    dict incr counts flops
    incr n
  }

  set inst [add_cell ${prefix}_clock_gate $spare_clock_gate $x $y]
  [$inst findITerm ENA] connect [lindex $ties 1]
  [$inst findITerm SE] connect $scan_en_net
  [$inst findITerm CLK] connect [expr {$unit eq "ring" ? $ring_clk_net : $clk_net}]
  dict incr counts clock_gates
}
dict for {kind count} $counts { puts "FLOW spare $kind $count" }

# Keep repair off the spare gates and their ties, once they are connected
foreach inst $untouched { $inst setDoNotTouch 1 }
foreach net [$block getNets] {
  if {[string match spare_*_low [$net getName]]} { $net setDoNotTouch 1 }
}

# Hold every tie net below the fanout limit
foreach net [$block getNets] {
  if {![string match spare_* [$net getName]]} continue
  set loads [expr {[llength [$net getITerms]] - 1}]
  if {$loads > 31} { flow_fail "spare tie net [$net getName] drives $loads pins" }
}

# Measure how far each unit's registers lie from the nearest cluster
set reach {}
foreach inst [$block getInsts] {
  if {![flow_is_scan_flop $inst] || [string match spare_* [$inst getName]]} continue
  set unit [unit_of [$inst getName]]
  if {$unit eq ""} continue
  lassign [centre $inst] x y
  set nearest ""
  foreach cluster $clusters {
    lassign $cluster - - - cluster_x cluster_y
    set distance [expr {abs($cluster_x - $x) + abs($cluster_y - $y)}]
    if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
  }
  if {![dict exists $reach $unit] || $nearest > [dict get $reach $unit]} { dict set reach $unit $nearest }
}
set handle [open $build/spares.rpt w]
dict for {unit distance} $reach {
  set distance [flow_um $distance]
  puts $handle [format "reach %s %.1f" $unit $distance]
  puts [format "FLOW spare reach %s %.1f um" $unit $distance]
  if {$distance > $spare_reach} { flow_fail "the $unit unit has registers [format %.1f $distance] um from a spare cluster" }
}
dict for {kind count} $counts { puts $handle "$kind $count" }
close $handle

# List the spare flops with their clock nets, for the netlist that sign-off proves the layout against
set handle [open $build/spare_flops.txt w]
foreach flop $spare_flops { puts $handle [join $flop] }
close $handle

# Join the supplies. The stitch stage legalizes the spares with the rest.
global_connect
flow_save spares
