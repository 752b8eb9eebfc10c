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

set block [ord::get_db_block]
set db [ord::get_db]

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

# Place decap cells in free sites near the clock tree's buffers, the array's registers and the macros' edges,
# before detailed routing so that the router sees them. Each gap is filled only up to a share, so that the ECO
# stage finds room for its repairs next to every cell. The cells are locked, since they are of the fillers' class.
set units [$block getDbUnitsPerMicron]
set reach [flow_dbu $decap_reach]
set bin [flow_dbu 2.0]
set near {}
proc mark {x0 y0 x1 y1} {
  global near reach bin
  for {set x [expr {($x0 - $reach) / $bin}]} {$x <= ($x1 + $reach) / $bin} {incr x} {
    for {set y [expr {($y0 - $reach) / $bin}]} {$y <= ($y1 + $reach) / $bin} {incr y} {
      dict set near "$x $y" 1
    }
  }
}
set targets {clock 0 array 0 macro 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match ICG* [$master getName]] || [string match clkbuf* [$inst getName]] || [string match clkload* [$inst getName]]} {
    set kind clock
  } elseif {[string match u_array.* [$inst getName]] && [$master isSequential]} {
    set kind array
  } else {
    continue
  }
  mark [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  dict incr targets $kind
}

# Collect each row's occupied spans, placement blockages included
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set spans {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  foreach row [$block getRows] {
    set origin [lindex [$row getOrigin] 1]
    if {$origin + [[$row getSite] getHeight] > [$box yMin] && $origin < [$box yMax]} {
      dict lappend spans $origin [list [$box xMin] [$box xMax]]
    }
  }
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
  if {[[$inst getMaster] isBlock]} {
    foreach row [$block getRows] {
      set origin [lindex [$row getOrigin] 1]
      if {$origin >= [$box yMin] && $origin < [$box yMax]} { dict lappend spans $origin [list [$box xMin] [$box xMax]] }
    }
  }
}

set decap_widths {}
foreach name $decap_masters {
  set master [$db findMaster $name]
  if {$master eq "NULL"} { flow_fail "no decap cell $name" }
  lappend decap_widths $master [$master getWidth]
}

set placed {}
set free_sites 0
set filled_sites 0
set index 0
foreach row [$block getRows] {
  lassign [$row getOrigin] row_x row_y
  set row_end [expr {$row_x + [$row getSiteCount] * $site_width}]
  set occupied [lsort -integer -index 0 [expr {[dict exists $spans $row_y] ? [dict get $spans $row_y] : {}}]]
  set cursor $row_x
  lappend occupied [list $row_end $row_end]
  foreach span $occupied {
    lassign $span start end
    if {$start > $cursor} {
      set gap [expr {$start - $cursor}]
      incr free_sites [expr {$gap / $site_width}]
      if {[dict exists $near "[expr {($cursor + $start) / 2 / $bin}] [expr {$row_y / $bin}]"]} {
        set budget [expr {int($gap * (1.0 - $decap_free_share))}]
        set x $cursor
        foreach {master width} $decap_widths {
          while {$width <= $budget} {
            set inst [odb::dbInst_create $block $master decap_$index]
            incr index
            $inst setOrient [$row getOrient]
            $inst setLocation $x $row_y
            $inst setPlacementStatus LOCKED
            dict incr placed [$master getName]
            incr x $width
            incr budget -$width
            incr filled_sites [expr {$width / $site_width}]
          }
        }
      }
    }
    if {$end > $cursor} { set cursor $end }
  }
}
global_connect
dict for {kind count} $targets { puts "FLOW decap targets $kind $count" }
set report [open $build/decap.rpt w]
dict for {name count} $placed {
  puts $report "$name $count"
  puts "FLOW decap $name $count"
}
puts $report "free_sites $free_sites"
puts $report "filled_sites $filled_sites"
close $report
puts [format "FLOW decap filled %d of %d free sites (%.1f%%)" $filled_sites $free_sites [expr {100.0 * $filled_sites / $free_sites}]]
check_placement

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
