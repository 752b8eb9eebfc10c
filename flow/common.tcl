# EVD flow helpers

proc flow_fail {message} {
  puts "FLOW ERROR: $message"
  exit 1
}

proc flow_um {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc flow_dbu {value} {
  expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}

# Snap a length in microns down to a grid
proc flow_snap {value grid} {
  expr {floor($value / $grid + 1e-6) * $grid}
}

proc flow_save {name} {
  set path $::build/$name
  write_db $path.odb
  write_def $path.def
  puts "FLOW saved $path.odb and $path.def"
}

proc flow_load {name} {
  read_db $::build/$name.odb
  puts "FLOW loaded $::build/$name.odb"
}

# Masters of the design's macros and flops
proc flow_macros {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} { lappend found $inst }
  }
  lsort -command flow_by_name $found
}

proc flow_by_name {a b} {
  string compare [$a getName] [$b getName]
}

proc flow_is_scan_flop {inst} {
  string match SDFH* [[$inst getMaster] getName]
}

# Hold every cell to its supply nets
proc flow_check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        incr open
        if {$open <= 10} { puts "FLOW unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]" }
      }
    }
  }
  if {$open} { flow_fail "$open supply pins are not connected" }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} { flow_fail "power grid $net: $message" }
  }
  puts "FLOW supplies connected"
}

# Hold macros inside the core, on the grid, apart from each other
proc flow_check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
      flow_fail "macro [$inst getName] is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      flow_fail "macro [$inst getName] lies outside the core"
    }
    foreach value $corners {
      if {$value % $grid} { flow_fail "macro [$inst getName] is off the manufacturing grid" }
    }
    foreach {name other} $boxes {
      lassign $other x0 y0 x1 y1
      if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
        flow_fail "macros [$inst getName] and $name overlap"
      }
    }
    lappend boxes [$inst getName] $corners
  }
  puts "FLOW [expr {[llength $boxes] / 2}] macros legal"
}

# Setup at the slow corner, hold at the fast one
proc flow_report_timing {stage} {
  set setup_wns [worst_slack -max -corner slow]
  set setup_tns [total_negative_slack -max -corner slow]
  set hold_wns [worst_slack -min -corner fast]
  set hold_tns [total_negative_slack -min -corner fast]
  set report [open $::build/$stage.timing w]
  foreach {name value} [list setup_wns_ps $setup_wns setup_tns_ps $setup_tns hold_wns_ps $hold_wns hold_tns_ps $hold_tns] {
    puts $report [format "%s %.1f" $name $value]
    puts [format "FLOW %s %s %.1f" $stage $name $value]
  }
  close $report
}

# Read the constraints and stop at any name that matches nothing
proc flow_read_sdc {path} {
  tee -variable messages -quiet [list read_sdc $path]
  puts -nonewline $messages
  foreach line [split $messages \n] {
    if {[regexp {not found|does nothing} $line]} { flow_fail "a constraint matches nothing: $line" }
  }
}

proc flow_check_constrained {} {
  if {![check_setup -verbose -unconstrained_endpoints -no_clock]} { flow_fail "unconstrained endpoints or unclocked registers" }
  puts "FLOW every endpoint constrained"
}
