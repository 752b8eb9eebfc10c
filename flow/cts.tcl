# EVD clock tree

source flow/setup.tcl
source flow/common.tcl
flow_load detail
flow_read_sdc constraints/evd_func.sdc
source $platform/setRC.tcl

# M8 and M9 carry only the grid, and the platform gives them no resistance.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set min_clock_layer M4
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_thread_count $::env(FLOW_THREADS)

# The platform's clock wire figure is for thin layers. The tree is routed from M4 up, so it is estimated on M5.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]

# Build both trees. The macros' clock pins sit behind their own clock gates, so they join the register tree.
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_root BUFx24_ASAP7_75t_L
# Leave a free pin on every leaf, so that a metal-only change can add a sink without a new buffer
set clock_cluster $clock_leaf_sinks
set max_fanout 32
# The worst path of the first layout with spares ran between registers of one internal cell whose leaves
# stood 36 ps apart, so the skew bound is 30 ps rather than 40
set clock_max_skew 30
set tree_options {}
if {[info exists ::env(FLOW_CTS_HOOK)]} { source $::env(FLOW_CTS_HOOK) }
clock_tree_synthesis -root_buf $clock_root -buf_list $clock_buffers -sink_clustering_size $clock_cluster \
  -apply_ndr root_only {*}$tree_options

# Move each root over its pin on the south edge, since the tree builder places it by its loads
set root_reach 25.0
set roots {}
foreach port {clk ring_clk} {
  set bterm [$block findBTerm $port]
  set loads [[$bterm getNet] getITerms]
  if {[llength $loads] != 1} { flow_fail "$port drives [llength $loads] pins, not one root buffer" }
  set root [[lindex $loads 0] getInst]
  set pin [$bterm getBBox]
  set width [[$root getMaster] getWidth]
  set core [$block getCoreArea]
  $root setLocation [expr {([$pin xMin] + [$pin xMax] - $width) / 2}] [$core yMin]
  lappend roots $port $root
}
detailed_placement

# Fix each root where it stands
foreach {port root} $roots {
  set bterm [$block findBTerm $port]
  $root setPlacementStatus FIRM
  set pin [$bterm getBBox]
  set cell [$root getBBox]
  set distance [flow_um [expr {abs(([$pin xMin] + [$pin xMax] - [$cell xMin] - [$cell xMax]) / 2)
                               + abs(([$pin yMin] + [$pin yMax] - [$cell yMin] - [$cell yMax]) / 2)}]]
  puts [format "FLOW root %s (%s) %.1f um from pin %s" [$root getName] [[$root getMaster] getName] $distance $port]
  if {$distance > $root_reach} { flow_fail "the root of $port stands $distance um from its pin" }
}

# Move sinks off any leaf that the tree builder filled beyond the clustering size to a sibling leaf of the
# same parent, nearest first, so that every leaf keeps a free pin for a later metal-only change
proc leaf_driver {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { return "" }
  return [$driver getInst]
}
proc clock_sinks_of {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} { lappend sinks $iterm }
  }
  return $sinks
}
proc spread_leaves {limit} {
  set block [ord::get_db_block]
  set moved 0
  foreach net [$block getNets] {
    set sinks [clock_sinks_of $net]
    set excess [expr {[llength $sinks] - $limit}]
    if {$excess <= 0} continue
    set driver [leaf_driver $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
    set parent [[lindex [lmap iterm [$driver getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0] getNet]
    set siblings {}
    foreach iterm [$parent getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {$inst eq $driver || ![string match BUF* [[$inst getMaster] getName]]} continue
      set output [$inst findITerm Y]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
      lappend siblings [$output getNet]
    }
    lassign [$driver getLocation] driver_x driver_y
    set sinks [lsort -integer -decreasing -index 0 [lmap iterm $sinks {
      lassign [[$iterm getInst] getLocation] x y
      list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $iterm
    }]]
    foreach entry [lrange $sinks 0 [expr {$excess - 1}]] {
      set iterm [lindex $entry 1]
      lassign [[$iterm getInst] getLocation] x y
      set best ""
      set best_distance 0
      foreach sibling $siblings {
        if {[llength [clock_sinks_of $sibling]] >= $limit} continue
        lassign [[leaf_driver $sibling] getLocation] sibling_x sibling_y
        set distance [expr {abs($x - $sibling_x) + abs($y - $sibling_y)}]
        if {$best eq "" || $distance < $best_distance} { set best $sibling; set best_distance $distance }
      }
      if {$best eq ""} { flow_fail "leaf [$net getName] holds [llength $sinks] sinks and no sibling has room" }
      $iterm disconnect
      $iterm connect $best
      incr moved
    }
  }
  puts "FLOW moved $moved sinks to sibling leaves"
}
spread_leaves $clock_leaf_sinks

# Read the constraints again so that the port budgets count from the built tree
set ::clock_tree_built 1
flow_read_sdc constraints/evd_func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
flow_report_timing cts_tree

# Repair setup at the slow corner and hold at the fast one
if {[info exists ::env(FLOW_REPAIR_HOOK)]} { source $::env(FLOW_REPAIR_HOOK) }
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# Repair can move sinks between leaves, so hold every leaf to two pins below the fanout limit once more
spread_leaves [expr {$max_fanout - 2}]
detailed_placement
check_placement
global_connect
flow_check_supplies

estimate_parasitics -placement
flow_report_timing cts
flow_check_constrained

# Write skew and insertion delay, and the arrival at each macro clock pin
set report $build/cts_clock.rpt
file delete $report
foreach corner {slow fast} {
  tee -file $report -append -quiet [list report_clock_skew -corner $corner -digits 1]
  tee -file $report -append -quiet [list report_clock_latency -corner $corner -digits 1]
}
set handle [open $report a]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![string match *clk [[$iterm getMTerm] getName]]} continue
    set pin [$inst getName]/[[$iterm getMTerm] getName]
    foreach corner {slow fast} {
      tee -variable arrival -quiet [list report_arrival -scene $corner -digits 1 $pin]
      puts $handle "$pin $corner"
      puts $handle $arrival
    }
  }
}
close $handle
puts "FLOW wrote $report"

# Count the scan enable tree
set nets [list [[$block findBTerm scan_en] getNet]]
set levels 0
set buffers 0
set sinks 0
while {[llength $nets]} {
  incr levels
  set next {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        incr buffers
        lappend next [[$inst findITerm Y] getNet]
      } else {
        incr sinks
      }
    }
  }
  set nets $next
}
puts "FLOW scan_en reaches $sinks pins through $buffers buffers in $levels levels"

# Hold every net, clocks and scan_en included, to the fanout limit
set crowded 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
  if {$loads > $max_fanout} {
    incr crowded
    puts "FLOW net [$net getName] drives $loads pins"
  }
}
if {$crowded} { flow_fail "$crowded nets over a fanout of $max_fanout" }
puts "FLOW every net within a fanout of $max_fanout"

# Keep a free pin on every net that drives clock pins
set largest 0
foreach net [$block getNets] {
  set clock_pins 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} { incr clock_pins }
  }
  if {$clock_pins == 0} continue
  set loads [expr {[llength [$net getITerms]] - 1}]
  if {$loads > $largest} { set largest $loads }
  if {$loads >= $max_fanout} {
    foreach iterm [$net getITerms] { puts "FLOW   [[$iterm getInst] getName] ([[[$iterm getInst] getMaster] getName])" }
    flow_fail "clock net [$net getName] drives $loads pins and has no free pin"
  }
}
puts "FLOW largest clock leaf drives $largest pins, below the fanout limit of $max_fanout"

flow_save cts
