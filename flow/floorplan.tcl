# EVD floorplan

source flow/setup.tcl
source flow/common.tcl

read_verilog $::env(SYNTH_NETLIST)
link_design evd
flow_read_sdc constraints/evd_func.sdc
source $platform/setRC.tcl
flow_check_constrained

set block [ord::get_db_block]
set site [[lindex [[ord::get_db] getLibs] 0] findSite asap7sc7p5t]
set site_width [flow_um [$site getWidth]]
set row_height [flow_um [$site getHeight]]

# Sum synthesized cell and macro area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[flow_um [$master getWidth]] * [flow_um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Lay out the frozen outline, which must fall on whole sites and rows
foreach {length step} [list $core_width $site_width $core_height $row_height $core_margin $site_width $core_margin $row_height] {
  if {abs($length / $step - round($length / $step)) > 1e-6} { flow_fail "outline length $length is not a whole number of $step um steps" }
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_left [flow_um [$core xMin]]
set core_bottom [flow_um [$core yMin]]
set core_right [flow_um [$core xMax]]
set core_top [flow_um [$core yMax]]
set utilization [expr {($cell_area + $macro_area) / (($core_right - $core_left) * ($core_top - $core_bottom))}]
puts [format "FLOW outline: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilization %.4f (%.4f at the freeze)" \
  $cell_area $macro_area [expr {$core_right - $core_left}] [expr {$core_top - $core_bottom}] $utilization $freeze_utilization]

# Find the macros by master and unit
set srams [flow_macros $sram_master]
set regfiles [flow_macros $regfile_master]
set input_srams {}
set output_srams {}
foreach inst $srams {
  if {[string match *u_ibuf* [$inst getName]]} { lappend input_srams $inst }
  if {[string match *u_obuf* [$inst getName]]} { lappend output_srams $inst }
}
if {[llength $input_srams] != 2 || [llength $output_srams] != 2 || [llength $regfiles] != 3} {
  flow_fail "expected two input SRAMs, two output SRAMs and three register files"
}
set sram [[lindex $srams 0] getMaster]
set sram_width [flow_um [$sram getWidth]]
set sram_height [flow_um [$sram getHeight]]
set regfile [[lindex $regfiles 0] getMaster]
set regfile_width [flow_um [$regfile getWidth]]
set regfile_height [flow_um [$regfile getHeight]]

# Keep macro pins on the M4 tracks
set track 0.048

proc place_fixed {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "FLOW macro %s %s at %.3f %.3f" [$inst getName] $orient [flow_um [$box xMin]] [flow_um [$box yMin]]]
}

proc keepout {x0 y0 x1 y1} {
  lappend ::keepouts [list $x0 $y0 $x1 $y1]
}

proc channel {x0 y0 x1 y1} {
  if {$x1 > $x0 && $y1 > $y0} { create_blockage -region [list $x0 $y0 $x1 $y1] -soft }
}

set keepouts {}

# Place the SRAMs against the west edge
set column_height [expr {4 * $sram_height + 3 * $macro_spacing}]
set north_y [flow_snap [expr {$core_top - $sram_height}] $track]
set south_y [expr {ceil($core_bottom / $track - 1e-6) * $track}]
if {$core_top - $core_bottom >= $column_height} {
  set sram_layout column
  set upper_y [flow_snap [expr {$north_y - $macro_spacing - $sram_height}] $track]
  set lower_y [expr {ceil(($south_y + $sram_height + $macro_spacing) / $track - 1e-6) * $track}]
  set east [expr {$core_left + $sram_width}]
  foreach inst $input_srams y [list $north_y $upper_y] { place_fixed $inst $core_left $y MY }
  foreach inst $output_srams y [list $lower_y $south_y] { place_fixed $inst $core_left $y MY }
  foreach y [list $north_y $upper_y $lower_y $south_y] {
    keepout $east $y [expr {$east + $pin_keepout}] [expr {$y + $sram_height}]
  }
  channel $core_left [expr {$upper_y + $sram_height}] [expr {$east + $pin_keepout}] $north_y
  channel $core_left [expr {$south_y + $sram_height}] [expr {$east + $pin_keepout}] $lower_y
} else {
  set sram_layout pairs
  set inner_x [expr {ceil(($core_left + $sram_width + $sram_channel) / $site_width - 1e-6) * $site_width}]
  set west_east [expr {$core_left + $sram_width}]
  foreach group [list $input_srams $output_srams] y [list $north_y $south_y] {
    place_fixed [lindex $group 0] $core_left $y MY
    place_fixed [lindex $group 1] $inner_x $y R0
    keepout $west_east $y [expr {$west_east + $pin_keepout}] [expr {$y + $sram_height}]
    keepout [expr {$inner_x - $pin_keepout}] $y $inner_x [expr {$y + $sram_height}]
    channel [expr {$west_east + $pin_keepout}] $y [expr {$inner_x - $pin_keepout}] [expr {$y + $sram_height}]
  }
}
puts "FLOW SRAM layout: $sram_layout"

# Stack the register files down the east edge from the north-east corner
set regfile_x [flow_snap [expr {$core_right - $regfile_width - $core_left}] $site_width]
set regfile_x [expr {$regfile_x + $core_left}]
set y [flow_snap [expr {$core_top - $regfile_height}] $track]
set previous {}
foreach inst $regfiles {
  place_fixed $inst $regfile_x $y R0
  keepout [expr {$regfile_x - $pin_keepout}] $y $regfile_x [expr {$y + $regfile_height}]
  if {$previous ne ""} { channel [expr {$regfile_x - $pin_keepout}] [expr {$y + $regfile_height}] $core_right $previous }
  set previous $y
  set y [flow_snap [expr {$y - $macro_spacing - $regfile_height}] $track]
}

flow_check_macros

# Cut the rows under each keep-out
proc cut_rows_under {x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set left [flow_dbu $x0]
  set bottom [flow_dbu $y0]
  set right [flow_dbu $x1]
  set top [flow_dbu $y1]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $bottom || [$box yMin] >= $top || [$box xMax] <= $left || [$box xMin] >= $right} continue
    set site [$row getSite]
    set step [$site getWidth]
    set pieces {}
    if {[$box xMin] < $left} { lappend pieces [$box xMin] [expr {($left - [$box xMin]) / $step}] }
    if {[$box xMax] > $right} {
      set start [expr {[$box xMin] + int(ceil(double($right - [$box xMin]) / $step)) * $step}]
      lappend pieces $start [expr {([$box xMax] - $start) / $step}]
    }
    set name [$row getName]
    set orient [$row getOrient]
    set y [$box yMin]
    odb::dbRow_destroy $row
    set part 0
    foreach {x count} $pieces {
      if {$count > 0} { odb::dbRow_create $block ${name}_$part $site $x $y $orient HORIZONTAL $count $step }
      incr part
    }
  }
  create_blockage -region [list $x0 $y0 $x1 $y1]
}
foreach box $keepouts { cut_rows_under {*}$box }

# Cut rows at the macros and drop pieces too short for taps. The rows
# within a row's height of a macro go too, because a supply rail that runs
# along or ends at a macro edge breaks the M1 and M2 spacing rules there.
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_row_halo -halo_width_y $macro_row_halo \
  -row_min_width $min_row_width


# Power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width [lindex $strap_m5 0] -spacing 0.072 -pitch [lindex $strap_m5 1] -offset 0.3
add_pdn_stripe -grid core -layer M6 -width [lindex $strap_m6 0] -spacing 0.096 -pitch [lindex $strap_m6 1] -offset 0.513
add_pdn_stripe -grid core -layer M7 -width [lindex $strap_m7 0] -spacing 0.544 -pitch [lindex $strap_m7 1] -offset 2.0
add_pdn_stripe -grid core -layer M8 -width [lindex $strap_m8 0] -spacing 1.6 -pitch [lindex $strap_m8 1] -offset 4.0
add_pdn_stripe -grid core -layer M9 -width [lindex $strap_m9 0] -spacing 1.6 -pitch [lindex $strap_m9 1] -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen's own via arrays break the spacing rules above M6, so these cuts are spread out.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

define_pdn_grid -name macros -macro -cells [list $sram_master $regfile_master] -voltage_domains CORE
add_pdn_stripe -grid macros -layer M5 -width [lindex $strap_m5 0] -spacing 0.072 -pitch [lindex $strap_m5 1] -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
pdngen

flow_check_supplies

# Collect the supply straps that a pin route could hit
proc strap_spans {layer_name direction} {
  set spans {}
  foreach net {VDD VSS} {
    foreach wire [[[ord::get_db_block] findNet $net] getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} continue
        if {$direction eq "x"} {
          lappend spans [list [flow_um [$box xMin]] [flow_um [$box xMax]]]
        } else {
          lappend spans [list [flow_um [$box yMin]] [flow_um [$box yMax]]]
        }
      }
    }
  }
  return $spans
}

# Tracks of a layer in a range, clear of its straps
proc free_tracks {layer_name direction low high} {
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if {$direction eq "x"} {
    set origins [$grid getGridX]
  } else {
    set origins [$grid getGridY]
  }
  set clearance [expr {[flow_um [$layer getWidth]] / 2 + [flow_um [$layer getSpacing]]}]
  set spans [strap_spans $layer_name $direction]
  set tracks {}
  foreach origin $origins {
    set position [flow_um $origin]
    if {$position < $low || $position > $high} continue
    set clear 1
    foreach span $spans {
      if {$position + $clearance > [lindex $span 0] && $position - $clearance < [lindex $span 1]} { set clear 0; break }
    }
    if {$clear} { lappend tracks $position }
  }
  return $tracks
}

# Spread pins in order over a list of tracks
proc spread {count tracks} {
  set total [llength $tracks]
  if {$total < $count} { flow_fail "$count pins need more than the $total free tracks" }
  set chosen {}
  for {set index 0} {$index < $count} {incr index} {
    lappend chosen [lindex $tracks [expr {$count > 1 ? round($index * ($total - 1.0) / ($count - 1)) : $total / 2}]]
  }
  return $chosen
}

proc bus {name high low} {
  set bits {}
  for {set bit $high} {$high >= $low ? $bit >= $low : $bit <= $low} {incr bit [expr {$high >= $low ? -1 : 1}]} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Macros that stand against the west edge
set west_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getBBox] xMin] == [$core xMin]} {
    lappend west_macros [list [flow_um [[$inst getBBox] yMin]] [flow_um [[$inst getBBox] yMax]]]
  }
}

proc over_macro {y} {
  foreach span $::west_macros {
    if {$y > [lindex $span 0] - 1.0 && $y < [lindex $span 1] + 1.0} { return 1 }
  }
  return 0
}

# Place the streams on the west edge, input north of output, each on its own half
set die_height [flow_um [[$block getDieArea] yMax]]
set middle [expr {($core_top + $core_bottom) / 2}]
set input_pins [concat in_valid in_ready in_last [bus in_data 63 0]]
set output_pins [concat out_valid out_ready out_last [bus out_data 63 0]]
set west_low_layer [lindex $west_layers 0]
foreach pins [list $input_pins $output_pins] low [list [expr {$middle + 1.0}] [expr {$core_bottom + 1.0}]] \
        high [list [expr {$core_top - 1.0}] [expr {$middle - 1.0}]] {
  set slots {}
  foreach y [lreverse [free_tracks $west_over_macro_layer y $low $high]] {
    lappend slots [list $y $west_over_macro_layer]
  }
  set slots [spread [llength $pins] $slots]
  foreach pin $pins slot $slots {
    lassign $slot y layer
    if {![over_macro $y]} {
      set tracks [free_tracks $west_low_layer y [expr {$y - 0.05}] [expr {$y + 0.05}]]
      if {[llength $tracks]} {
        set y [lindex $tracks 0]
        set layer $west_low_layer
      }
    }
    place_pin -pin_name $pin -layer $layer -location [list [expr {$pin_depth / 2}] $y] -pin_size [list $pin_depth [flow_um [[[[ord::get_db] getTech] findLayer $layer] getWidth]]]
  }
}

# Place clocks, resets, ring and scan on the south edge, east of the SRAMs
set south_start $core_left
foreach inst $srams {
  if {[[$inst getBBox] yMin] == [$core yMin]} {
    set south_start [expr {max($south_start, [flow_um [[$inst getBBox] xMax]])}]
  }
}
set south_pins [concat scan_en test_mode [bus scan_in 0 16] clk rst_n ring_clk ring_rst_n \
  ring_in_valid ring_in_ready [bus ring_in_data 15 0] ring_out_valid ring_out_ready [bus ring_out_data 15 0] \
  [bus scan_out 0 16]]
set south_layer [lindex $south_layers 0]
set slots [spread [llength $south_pins] [free_tracks $south_layer x [expr {$south_start + 2.0}] [expr {$core_right - 2.0}]]]
set width [flow_um [[[[ord::get_db] getTech] findLayer $south_layer] getWidth]]
foreach pin $south_pins x $slots {
  place_pin -pin_name $pin -layer $south_layer -location [list $x [expr {$pin_depth / 2}]] -pin_size [list $width $pin_depth]
}

# Every port has its place
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { flow_fail "port [$bterm getName] has no pin" }
}

# Write the outline for the documents and checks
set report [open $build/floorplan.rpt w]
puts $report [format "cell_area_um2 %.3f" $cell_area]
puts $report [format "macro_area_um2 %.3f" $macro_area]
puts $report [format "core_width_um %.3f" [expr {$core_right - $core_left}]]
puts $report [format "core_height_um %.3f" [expr {$core_top - $core_bottom}]]
puts $report [format "die_width_um %.3f" $die_width]
puts $report [format "die_height_um %.3f" $die_height]
puts $report [format "utilization %.4f" $utilization]
puts $report "sram_layout $sram_layout"
close $report

flow_save floorplan
