# EVD functional ECO on the routed database

source flow/setup.tcl
source flow/common.tcl
set start $::env(ECO_START)
set patch $::env(ECO_PATCH)
read_db $start
puts "FLOW loaded $start"
set ::clock_tree_built 1
flow_read_sdc constraints/evd_func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# M8 and M9 carry only the grid, and the platform gives them no resistance
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set min_clock_layer M4
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_thread_count $::env(FLOW_THREADS)

set db [ord::get_db]
set block [ord::get_db_block]
foreach {corner kit_corner} {slow SS fast FF} {
  read_spef -corner $corner [file rootname $start]_$corner.spef
}
flow_report_timing patch_start

# Find nets and cells by their names without escapes, as the patch gives them
set nets {}
foreach net [$block getNets] { dict set nets [string map {\\ {}} [$net getName]] $net }
set cells {}
foreach inst [$block getInsts] { dict set cells [string map {\\ {}} [$inst getName]] $inst }

proc net_of {name} {
  global nets
  if {![dict exists $nets $name]} { flow_fail "the patch names net $name, which the start layout lacks" }
  dict get $nets $name
}

proc cell_of {name} {
  global cells
  if {![dict exists $cells $name]} { flow_fail "the patch names cell $name, which the start layout lacks" }
  dict get $cells $name
}

# The database holds the brackets of a name escaped, as the netlist reader left them
proc escaped {name} {
  string map {[ \\[ ] \\]} $name
}

proc master_of {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} { flow_fail "no master $name" }
  return $master
}

proc attach {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { flow_fail "[$inst getName] has no pin $pin" }
  if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  $iterm connect $net
}

# Each signal net with its pins, their cells and places, to find what the patch touched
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

# A metal-only change (ECO_SPARES=1) keeps every cell in place, fillers included
set metal_only [expr {[info exists ::env(ECO_SPARES)] && $::env(ECO_SPARES)}]

# Remove the fillers by name. The decap cells are of the same class, and stay.
if {!$metal_only} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
  }
}
set before [net_pins]
set places [cell_places]
global_route -start_incremental

# Apply the patch: new nets and gates, new flops, new data inputs, swept gates
set added {}
set new_flops {}
proc eco_net {name} {
  global nets
  dict set nets $name [odb::dbNet_create [ord::get_db_block] [escaped $name]]
}

proc eco_cell {name master pins} {
  global added
  set inst [odb::dbInst_create [ord::get_db_block] [master_of $master] [escaped $name]]
  foreach {pin net} $pins { attach $inst $pin [net_of $net] }
  lappend added $inst
}

# A flop of the synthesis becomes the scan flop of the same drive and flavor, as in the scan swap
set flop_clock {}
proc eco_flop {name master data output_pin output clock} {
  global added new_flops flop_clock metal_only
  if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(L|R|SL)$} $master -> drive flavor] || $output_pin ne "QN"} {
    flow_fail "flop $name ($master) has no scan twin"
  }
  if {$clock ne "clk" && !($metal_only && $clock eq "ring_clk")} {
    flow_fail "flop $name is clocked by $clock, which this change cannot reach"
  }
  set inst [odb::dbInst_create [ord::get_db_block] [master_of SDFHx${drive}_ASAP7_75t_$flavor] [escaped $name]]
  attach $inst D [net_of $data]
  attach $inst QN [net_of $output]
  lappend added $inst
  lappend new_flops $inst
  dict set flop_clock $inst $clock
}

set reconnected {}
proc eco_connect {name pin net} {
  global reconnected
  attach [cell_of $name] $pin [net_of $net]
  lappend reconnected $name
}

set removed {}
proc eco_remove {name} {
  global removed cells
  set inst [cell_of $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  }
  odb::dbInst_destroy $inst
  dict unset cells $name
  lappend removed $name
}

source $patch
puts "FLOW patch added [llength $added] cells ([llength $new_flops] flops), reconnected [llength $reconnected], removed [llength $removed]"

# Drop nets that the sweep left without pins
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Put each new cell at the centre of the placed cells it connects to, the new ones last
set waiting $added
for {set round 0} {$round < 20 && [llength $waiting] > 0} {incr round} {
  set still {}
  foreach inst $waiting {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst || [$neighbour getPlacementStatus] eq "NONE"} continue
        if {[[$neighbour getMaster] getType] eq "BLOCK"} continue
        lassign [centre $neighbour] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
    if {$count == 0} {
      lappend still $inst
      continue
    }
    $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    $inst setPlacementStatus PLACED
  }
  set waiting $still
}
if {[llength $waiting] > 0} { flow_fail "[llength $waiting] new cells connect to nothing placed" }

# Name the clock port that reaches a flop through buffers alone, or none behind a clock gate
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] in {clk ring_clk}} { return [$bterm getName] }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set source [$driver getInst]
    if {![string match BUF* [[$source getMaster] getName]] && ![string match INV* [[$source getMaster] getName]]} {
      return ""
    }
    set net [[$source findITerm A] getNet]
  }
  return ""
}

# Clock each new flop from the leaf net of the nearest flop that the clock port reaches through buffers alone
proc ungated_clk {inst} {
  expr {[clock_port $inst] eq "clk"}
}

# A metal-only change (ECO_SPARES=1) hands each new cell's connections to the nearest unused spare of the same
# cell, and each new flop's data and output to the nearest unused spare flop on an ungated leaf of clk. The
# spare keeps its place, clock, scan enable and scan links, so the base layers stay as they were.
proc tied {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return 0 }
  set driver [$net getFirstOutput]
  expr {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]}
}

proc unused_spare {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} continue
    if {[[$iterm getMTerm] getName] in {SE SI}} continue
    if {![tied $iterm]} { return 0 }
  }
  return 1
}

proc take_spare {inst candidates} {
  global taken
  lassign [centre $inst] x y
  set best ""
  set best_distance 0
  foreach spare $candidates {
    if {[dict exists $taken [$spare getName]]} continue
    lassign [centre $spare] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "" || $distance < $best_distance} { set best $spare; set best_distance $distance }
  }
  if {$best eq ""} { flow_fail "no unused spare for [$inst getName] ([[$inst getMaster] getName])" }
  dict set taken [$best getName] [$inst getName]

  # Lift the spare's dont_touch, since it now serves the logic. Its tie nets keep theirs, lifted only while
  # the spare's pins leave them.
  $best setDoNotTouch 0
  foreach iterm [$best getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net isDoNotTouch]} {
      $net setDoNotTouch 0
      lappend ::tie_nets $net
    }
  }
  set line [format "%s %s %s %.1f" [$best getName] [[$best getMaster] getName] [string map {\\ {}} [$inst getName]] \
    [flow_um $best_distance]]
  lappend ::spares_taken $line
  puts [format "FLOW spare %s takes %s, %.1f um away" [$best getName] [$inst getName] [flow_um $best_distance]]
  return $best
}
set tie_nets {}
set spares_taken {}

set spares_used 0
if {[info exists ::env(ECO_SPARES)] && $::env(ECO_SPARES)} {
  set taken {}
  set spare_gates {}
  set spare_flops {clk {} ring_clk {}}
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || ![unused_spare $inst]} continue
    set master [[$inst getMaster] getName]
    if {[string match TIE* $master] || [string match ICG* $master]} continue
    if {[flow_is_scan_flop $inst]} {
      set port [clock_port $inst]
      if {$port ne ""} { dict lappend spare_flops $port $inst }
    } else {
      dict lappend spare_gates $master $inst
    }
  }
  puts "FLOW unused spare flops on ungated leaves: [llength [dict get $spare_flops clk]] on clk,\
    [llength [dict get $spare_flops ring_clk]] on ring_clk; spare gates of [dict size $spare_gates] cells"

  foreach inst $added {
    set master [[$inst getMaster] getName]
    if {[lsearch -exact $new_flops $inst] >= 0} {
      set spare [take_spare $inst [dict get $spare_flops [dict get $flop_clock $inst]]]
      attach $spare D [[$inst findITerm D] getNet]
      set output [[$inst findITerm QN] getNet]
      [$inst findITerm QN] disconnect
      set link [[$spare findITerm QN] getNet]
      foreach iterm [$output getITerms] {
        $iterm disconnect
        $iterm connect $link
      }
      foreach bterm [$output getBTerms] {
        $bterm disconnect
        $bterm connect $link
      }
      odb::dbNet_destroy $output
    } else {
      if {![dict exists $spare_gates $master]} { flow_fail "no spare $master for [$inst getName]" }
      set spare [take_spare $inst [dict get $spare_gates $master]]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set pin [[$iterm getMTerm] getName]
        $iterm disconnect
        attach $spare $pin $net
      }
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    }
    odb::dbInst_destroy $inst
    incr spares_used
  }
  set added {}
  set new_flops {}
  foreach net [lsort -unique $tie_nets] { $net setDoNotTouch 1 }
  set handle [open $build/spares_used.txt w]
  foreach line $spares_taken { puts $handle $line }
  close $handle
  puts "FLOW metal-only change: $spares_used new cells mapped onto spares"
}

set free_flops {}
foreach inst [$block getInsts] {
  if {![flow_is_scan_flop $inst] || [lsearch -exact $new_flops $inst] >= 0} continue
  if {[ungated_clk $inst]} { lappend free_flops [list {*}[centre $inst] $inst] }
}
puts "FLOW [llength $free_flops] flops hang on ungated leaves of clk"

proc nearest {inst candidates} {
  lassign [centre $inst] x y
  set best ""
  set best_distance 0
  foreach candidate $candidates {
    lassign $candidate cx cy other
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  return $best
}

# The tree's leaves already drive as many pins as the specification's fanout limit allows, so each unit's new
# flops get a leaf of their own: a buffer like the nearest leaf buffer, fed from the branch that feeds that
# leaf buffer, where the branch has a pin to spare
set max_fanout 32
set leaf_drivers {}
foreach candidate $free_flops {
  set leaf [[[lindex $candidate 2] findITerm CLK] getNet]
  set driver [[$leaf getFirstOutput] getInst]
  if {![dict exists $leaf_drivers [$driver getName]]} {
    dict set leaf_drivers [$driver getName] [list {*}[centre $driver] $driver]
  }
}

set groups {}
foreach inst $new_flops {
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp {^(u_array\.u_[a-z0-9]+|u_rescale)\.} $name -> unit]} { flow_fail "no unit for new flop $name" }
  dict lappend groups $unit $inst
}

set leaves {}
dict for {unit members} $groups {
  set sum_x 0
  set sum_y 0
  foreach inst $members {
    lassign [centre $inst] x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {$sum_x / [llength $members]}]
  set y [expr {$sum_y / [llength $members]}]
  set best ""
  set best_distance 0
  foreach candidate [dict values $leaf_drivers] {
    lassign $candidate cx cy driver
    set branch [[$driver findITerm A] getNet]
    if {[llength [$branch getITerms]] - 1 >= $max_fanout} continue
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  if {$best eq ""} { flow_fail "no branch with a pin to spare near $unit" }
  set tag [string map {. _} $unit]
  set buffer [odb::dbInst_create $block [$best getMaster] "clkbuf_eco_$tag"]
  set leaf [odb::dbNet_create $block "clknet_eco_$tag"]
  $leaf setSigType CLOCK
  attach $buffer A [[$best findITerm A] getNet]
  attach $buffer Y $leaf
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend added $buffer
  foreach inst $members {
    attach $inst CLK $leaf
    set neighbour [nearest $inst $free_flops]
    attach $inst SE [[$neighbour findITerm SE] getNet]
    dict lappend leaves [$leaf getName] [$inst getName]
  }
  puts "FLOW leaf clknet_eco_$tag, fed beside [$best getName], takes [llength $members] new flops"
}

# Read the chains from the start layout's table, then put each new flop after the nearest flop of a chain that
# still takes flops, so that the chains stay as level as the added count allows
set chain_of {}
set chain_length {}
set chain_order {}
set handle [open $::env(ECO_CHAINS)]
set index -1
foreach line [split [read $handle] \n] {
  if {[regexp {^chain (\d+) clock (\S+) length (\d+)} $line -> index clock length]} {
    dict set chain_length $index $length
    dict set chain_clock $index $clock
    dict set chain_order $index {}
  } elseif {[regexp {^  flop (\S+) from \S+ (direct|inverting)} $line -> name how]} {
    dict set chain_of $name $index
    dict lappend chain_order $index $name
    dict set chain_link $name $how
  }
}
close $handle

set clk_total 0
set clk_chains 0
dict for {index length} $chain_length {
  if {[dict get $chain_clock $index] eq "clk"} {
    incr clk_total $length
    incr clk_chains
  }
}
# Each chain on clk ends with the same length, or one more: the longest chains take the spare flops
set total [expr {$clk_total + [llength $new_flops]}]
set base [expr {$total / $clk_chains}]
set spare [expr {$total % $clk_chains}]
set quota {}
set order_by_length {}
dict for {index length} $chain_length {
  if {[dict get $chain_clock $index] eq "clk"} { lappend order_by_length [list $index $length] }
}
foreach entry [lsort -integer -decreasing -index 1 [lsort -integer -index 0 $order_by_length]] {
  lassign $entry index length
  set final [expr {$base + ($spare > 0 ? 1 : 0)}]
  if {$spare > 0} { incr spare -1 }
  if {$final < $length} { flow_fail "chain $index already holds more than $final flops" }
  dict set quota $index [expr {$final - $length}]
}
if {$base + 1 > $scan_chain_limit} { flow_fail "the chains would exceed $scan_chain_limit flops" }
puts "FLOW chains on clk hold $clk_total flops in $clk_chains chains; each ends with $base or [expr {$base + 1}]"

set candidates {}
dict for {name index} $chain_of {
  if {[dict get $chain_clock $index] ne "clk" || [string match $scan_sync_pattern $name]} continue
  set order [dict get $chain_order $index]
  set position [lsearch -exact $order $name]
  if {$position == [llength $order] - 1} continue
  set next [lindex $order [expr {$position + 1}]]
  if {[string match $scan_sync_pattern $next]} continue
  lappend candidates [list {*}[centre [cell_of $name]] $name]
}

set hold_buffer BUFx2_ASAP7_75t_R

proc hold_link {source sink name place} {
  global block hold_buffer added
  set link [odb::dbNet_create $block [escaped $name]]
  set buffer [odb::dbInst_create $block [master_of $hold_buffer] [escaped "${name}_hold"]]
  attach $buffer A $source
  attach $buffer Y $link
  attach $sink SI $link
  lassign [centre $place] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend added $buffer
}
foreach inst [lsort -command flow_by_name $new_flops] {
  set open_candidates {}
  foreach candidate $candidates {
    set index [dict get $chain_of [lindex $candidate 2]]
    if {[dict get $quota $index] > 0} { lappend open_candidates $candidate }
  }
  set previous [nearest $inst $open_candidates]
  set index [dict get $chain_of $previous]
  set order [dict get $chain_order $index]
  set position [lsearch -exact $order $previous]
  set next [cell_of [lindex $order [expr {$position + 1}]]]
  set name [string map {\\ {}} [$inst getName]]

  # The new flop takes what fed the next flop's scan input, and drives it in turn. A hold buffer goes into
  # each link, since the new flop hangs on a leaf of its own whose clock may come earlier or later.
  hold_link [[$next findITerm SI] getNet] $inst "${name}_scan_in" $inst
  hold_link [[$inst findITerm QN] getNet] $next "${name}_scan_out" $next
  set next_name [lindex $order [expr {$position + 1}]]
  dict set chain_link $name [dict get $chain_link $next_name]
  dict set chain_link $next_name inverting
  dict set chain_order $index [linsert $order [expr {$position + 1}] $name]
  dict set chain_of $name $index
  dict incr chain_length $index
  dict incr quota $index -1
  dict set cells $name $inst
  lappend candidates [list {*}[centre $inst] $name]
  puts "FLOW chain $index takes $name after $previous"
}

# Legalize only the new cells
if {[llength $added] > 0} {
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [lsearch -exact $added $inst] >= 0} continue
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
  detailed_placement
  foreach inst $held { $inst setPlacementStatus PLACED }
}
check_placement

# Count what moved
set moved 0
dict for {name place} $places {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  if {[list [[$inst getMaster] getName] {*}[$inst getLocation]] ne $place} { incr moved }
}
puts "FLOW patch start cells moved or resized: $moved"
flow_report_timing patch_placed

# Write the chain table again, in the scan stitch's form
set report [open $build/scan_chains.rpt w]
puts $report "chains [dict size $chain_length]"
foreach index [lsort -integer [dict keys $chain_length]] {
  set order [dict get $chain_order $index]
  set inversions 1
  set lines {}
  foreach name $order {
    set how [dict get $chain_link $name]
    if {$how eq "inverting"} { incr inversions }
    set source [expr {[llength $lines] == 0 ? "scan_in\[$index\]" : "previous"}]
    lappend lines "  flop $name from $source $how"
  }
  lappend lines "  port scan_out\[$index\] from previous inverting"
  puts $report "chain $index clock [dict get $chain_clock $index] length [llength $order] scan_in scan_in\[$index\] scan_out scan_out\[$index\] inversions $inversions"
  puts $report [join $lines \n]
}
close $report

# Take the wires off every net whose pins changed or moved
set touched {}
dict for {name pins} [net_pins] {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  lappend touched $name
}
puts "FLOW patch touched [llength $touched] nets"
global_route -end_incremental

# Route the touched nets. A routed block can stop on a pin without access (DRT-1231) on a net that was not
# touched, so the wires of the nets named in that error are taken off as well and the route runs once more.
set drc_report $build/patch_drc.rpt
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

# Fill the rows again, unless they kept their fillers
if {!$metal_only} {
  filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
}
check_placement
global_connect
flow_check_supplies

flow_save patch
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $build/patch.v
write_sdc $build/patch.sdc

# Count what the router left
set handle [open $drc_report]
set violations [regexp -all -line {^violation type:} [read $handle]]
close $handle
puts "FLOW patch drc_violations $violations"
puts "FLOW patch antenna_violations [check_antennas]"

# Give the cut layers the platform's via resistance in ohms, which the technology LEF leaves out
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# Time the patched design on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner {slow fast} {
  write_spef $build/patch_$corner.spef
  read_spef -corner $corner $build/patch_$corner.spef
}
flow_report_timing patch
report_checks -path_delay max -corner slow -digits 1 -fields {fanout cap slew} -group_path_count 5 > $build/patch_setup.rpt
report_checks -path_delay min -corner fast -digits 1 -fields {fanout cap slew} -group_path_count 5 > $build/patch_hold.rpt
