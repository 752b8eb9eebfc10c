# Layout figures

source flow/setup.tcl

set slvt_limit 0.25
set mode_sdc constraints/evd_func.sdc

proc fail {message} {
  puts "LAYOUT FAIL $message"
  exit 1
}

proc um2 {master} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  expr {double([$master getWidth]) * [$master getHeight] / ($units * $units)}
}

proc is_buffer_or_inverter {inst} {
  set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
  expr {$cell ne "NULL" && $cell ne "" && ([$cell is_buffer] || [$cell is_inverter])}
}

# Count the clock pins behind a port, those on its own net, and the nets that hold them
proc clock_sinks {bterm} {
  set direct 0
  set behind 0
  set leaves 0
  set level 0
  set nets [list [$bterm getNet]]
  while {[llength $nets] && $level < 64} {
    set next {}
    foreach net $nets {
      set sinks 0
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
          incr sinks
          continue
        }
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![is_buffer_or_inverter $inst]} continue
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
        }
      }
      if {$sinks == 0} continue
      incr leaves
      if {$level == 0} { incr direct $sinks } else { incr behind $sinks }
    }
    set nets $next
    incr level
  }
  list $direct $behind $leaves [expr {$level - 1}]
}

# Read the database
if {![info exists ::env(LAYOUT_DEF)]} { fail "LAYOUT_DEF names no database" }
set design_file $::env(LAYOUT_DEF)
if {![file isfile $design_file]} { fail "missing $design_file" }
if {[catch {read_def $design_file} message]} { fail "cannot read $design_file: $message" }
set block [ord::get_db_block]
if {$block eq "NULL"} { fail "no design in $design_file" }
puts "LAYOUT read $design_file"

# Count cells by flavor, leaving out macros, taps and fill
set cells 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [um2 $master]}]
    continue
  }
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP_PRE ENDCAP_POST}} continue
  incr cells
  set cell_area [expr {$cell_area + [um2 $master]}]
  if {[string match *_SL [$master getName]]} { incr slvt }
}
if {$cells == 0} { fail "no standard cells in $design_file" }
set share [expr {double($slvt) / $cells}]
puts [format "LAYOUT cells %d, of them SLVT %d" $cells $slvt]
puts [format "LAYOUT slvt_share %.1f %%" [expr {100.0 * $share}]]

# Measure utilization over the core
set core [$block getCoreArea]
set units [$block getDbUnitsPerMicron]
set core_area [expr {double([$core dx]) * [$core dy] / ($units * $units)}]
if {$core_area <= 0} { fail "no core area in $design_file" }
puts [format "LAYOUT cell_area %.1f um2, macro_area %.1f um2, core_area %.1f um2" $cell_area $macro_area $core_area]
puts [format "LAYOUT utilization %.1f %%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# Find the clock ports and whether a tree drives their registers
set trees {}
set clock_ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} continue
  lassign [clock_sinks $bterm] direct behind leaves levels
  if {$direct + $behind == 0} continue
  incr clock_ports
  if {$direct == 0 && $leaves > 1} {
    puts "LAYOUT [$bterm getName]: clock tree of $levels levels to $behind clock pins on $leaves nets"
    lappend trees [$bterm getName]
  } elseif {$direct > 0} {
    puts "LAYOUT [$bterm getName]: no clock tree, $direct clock pins on the port net"
  } else {
    puts "LAYOUT [$bterm getName]: no clock tree, all $behind clock pins on one buffered net"
  }
}
if {$clock_ports == 0} { fail "no port drives a clock pin" }

# Estimate skew and insertion delay of each clock with a tree from the placement. These figures keep the
# SDC's derates, and the skew its uncertainty, so they are far wider than the extracted ones of make clock-tree.
if {[llength $trees]} {
  if {[catch {
    read_sdc $mode_sdc
    source $platform/setRC.tcl
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
  } message]} { fail "timing setup: $message" }
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set sources [get_name [get_property $clock sources]]
    if {$sources ni $trees} {
      puts "LAYOUT $name: no clock tree"
      continue
    }
    tee -variable latency -quiet [list report_clock_latency -clock $name -corner slow -digits 1]
    tee -variable setup -quiet [list report_clock_skew -setup -clock $name -corner slow -digits 1]
    tee -variable hold -quiet [list report_clock_skew -hold -clock $name -corner fast -digits 1]
    if {![regexp -line {^\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency$} $latency -> earliest latest]} {
      fail "cannot read the latency of $name: $latency"
    }
    if {![regexp -line {^\s*(-?[0-9.]+) setup skew$} $setup -> setup_skew]} {
      fail "cannot read the setup skew of $name: $setup"
    }
    if {![regexp -line {^\s*(-?[0-9.]+) hold skew$} $hold -> hold_skew]} {
      fail "cannot read the hold skew of $name: $hold"
    }
    puts "LAYOUT $name estimated insertion delay $earliest to $latest ps (slow corner, placement wire loads, with derates)"
    puts "LAYOUT $name estimated skew $setup_skew ps for setup (slow corner), $hold_skew ps for hold (fast corner),\
      with uncertainty and derates"
  }
}

# Hold the SLVT share to the specification's limit
if {$share > $slvt_limit} {
  fail [format "SLVT share %.1f %% is above %.0f %%" [expr {100.0 * $share}] [expr {100.0 * $slvt_limit}]]
}
puts "LAYOUT PASS"
