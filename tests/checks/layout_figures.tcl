# Layout figures

source flow/setup.tcl
source tests/checks/spare_rule.tcl

set slvt_limit 0.25
set leaf_loads 31
# Release plan targets: a spare cluster in each of 62 tiles, and no less decap than release 2.0's 6,281 cells
# (1,525 DECAPx10, 2,276 DECAPx6 and 2,480 DECAPx4: 18.24 pF at SS by the rail capacitance table)
set spare_clusters_min 62
set decap_min_pf 18.24
set decap_table doc/decap_cells.rst
set mode_sdc constraints/evd_func.sdc

proc fail {message} {
  puts "LAYOUT FAIL $message"
  exit 1
}

# Report a failure and go on, so that every rule is reported in one run
set problems 0
proc problem {message} {
  puts "LAYOUT FAIL $message"
  incr ::problems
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

# Collect the nets of a clock, through buffers, inverters and clock gates, and those among them that
# drive clock pins
proc clock_network {bterm} {
  set nets {}
  set leaves {}
  set pending [list [$bterm getNet]]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $nets [$net getName]]} continue
    dict set nets [$net getName] $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set gate [string match ICG* [[$inst getMaster] getName]]
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} { dict set leaves [$net getName] $net }
      if {!$gate && ![is_buffer_or_inverter $inst]} continue
      if {$gate && [[$iterm getMTerm] getName] ne "CLK"} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
      }
    }
  }
  list $nets $leaves
}

proc load_count {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr loads }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} { incr loads }
  }
  return $loads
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

# Hold the SLVT share to the specification's limit
if {$share > $slvt_limit} {
  problem [format "SLVT share %.1f %% is above %.0f %%" [expr {100.0 * $share}] [expr {100.0 * $slvt_limit}]]
}

# Find the spares by structure and hold their names to it
lassign [spare_classify $block] spares used faults
set table {}
dict for {name kind} $spares { dict incr table "[spare_unit $name] unused $kind" }
dict for {name kind} $used { dict incr table "[spare_unit $name] used $kind" }
foreach unit [lsort -unique [lmap key [dict keys $table] {lindex $key 0}]] {
  set counts {}
  foreach key {"unused gate" "unused flop" "unused clock_gate" "unused tie" "used gate" "used flop" "used clock_gate"} {
    lappend counts [expr {[dict exists $table "$unit $key"] ? [dict get $table "$unit $key"] : 0}]
  }
  puts [format "LAYOUT spares %-10s unused gates %4d  flops %3d  clock gates %3d  ties %3d,\
    used gates %3d  flops %3d  clock gates %3d" $unit {*}$counts]
}
set totals {}
foreach {use found} [list unused $spares used $used] {
  set counts {}
  foreach kind {gate flop clock_gate tie} {
    if {$use eq "used" && $kind eq "tie"} continue
    set count [llength [lsearch -all -exact [dict values $found] $kind]]
    lappend counts "$count [string map {_ " "} $kind]s"
  }
  lappend totals "$use [join $counts {, }]"
}
puts "LAYOUT spares by structure: [join $totals {; }]"
foreach message [spare_name_problems $block $spares $used $faults] { problem "spare rule: $message" }

# Count the clusters by their clock gates, each cluster holding one, used or not
set clusters 0
foreach found [list $spares $used] {
  incr clusters [llength [lsearch -all -exact [dict values $found] clock_gate]]
}
puts "LAYOUT $clusters spare clusters (at least $spare_clusters_min)"
if {$clusters < $spare_clusters_min} { problem "$clusters spare clusters, below $spare_clusters_min" }

# Require every spare flop on a clock net and on the scan enable tree
set clock_nets {}
set leaf_nets {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} continue
  lassign [clock_network $bterm] nets leaves
  if {![dict size $leaves]} continue
  set clock_nets [dict merge $clock_nets $nets]
  if {[$bterm getName] in $trees} {
    set leaf_nets [dict merge $leaf_nets $leaves]
  } else {
    puts "LAYOUT [$bterm getName]: no clock tree, so its leaves are not held to $leaf_loads loads"
  }
}
set scan_enable [$block findBTerm scan_en]
set enable_nets {}
set pending {}
if {$scan_enable ne "NULL" && [$scan_enable getNet] ne "NULL"} {
  dict set enable_nets [[$scan_enable getNet] getName] 1
  lappend pending [$scan_enable getNet]
}
while {[llength $pending]} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![is_buffer_or_inverter [$iterm getInst]]} continue
    set output [[$iterm getInst] findITerm Y]
    if {[$output getNet] ne "NULL" && ![dict exists $enable_nets [[$output getNet] getName]]} {
      dict set enable_nets [[$output getNet] getName] 1
      lappend pending [$output getNet]
    }
  }
}
set flops 0
set used_flops 0
dict for {name kind} [dict merge $spares $used] {
  if {$kind ne "flop"} continue
  incr flops
  if {[dict exists $used $name]} { incr used_flops }
  set inst [$block findInst $name]
  set clock [[$inst findITerm CLK] getNet]
  if {$clock eq "NULL" || ![dict exists $clock_nets [$clock getName]]} {
    problem "spare flop $name: CLK is on no clock net"
  }
  set enable [[$inst findITerm SE] getNet]
  if {$enable eq "NULL" || ![dict exists $enable_nets [$enable getName]]} {
    problem "spare flop $name: SE is not on the scan enable tree"
  }
}
puts "LAYOUT $flops spare flops ([expr {$flops - $used_flops}] unused, $used_flops used) checked for clock and scan enable"

# Hold every clock leaf to a free pin below the fanout limit
set largest 0
dict for {name net} $leaf_nets {
  set loads [load_count $net]
  if {$loads > $largest} { set largest $loads }
  if {$loads > $leaf_loads} { problem "clock leaf $name drives $loads loads, above $leaf_loads" }
}
if {[dict size $leaf_nets]} {
  puts "LAYOUT [dict size $leaf_nets] clock leaves, the largest with $largest loads (limit $leaf_loads)"
}

# Count the decaps in the DEF, the route stage's report and the GDS
set gds_file [expr {[info exists ::env(LAYOUT_GDS)] ? $::env(LAYOUT_GDS) : ""}]
set decap_report [expr {[info exists ::env(LAYOUT_DECAP_REPORT)] ? $::env(LAYOUT_DECAP_REPORT) : ""}]
if {$gds_file eq "" && $decap_report eq ""} {
  puts "LAYOUT decaps not checked: no GDS or decap report given"
} else {
  set in_def 0
  foreach inst [$block getInsts] {
    if {[string match DECAP* [[$inst getMaster] getName]]} { incr in_def }
  }
  if {![file isfile $decap_report]} { fail "missing decap report '$decap_report'" }
  if {![file isfile $gds_file]} { fail "missing GDS '$gds_file'" }
  set in_report 0
  set handle [open $decap_report]
  foreach line [split [read $handle] \n] {
    if {[regexp {^(DECAP\S+)\s+([0-9]+)$} $line -> master count]} { incr in_report $count }
  }
  close $handle
  set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
  if {[catch {exec $python tests/checks/gds_decaps.py --gds $gds_file} output]} { fail "cannot count the decaps of $gds_file: $output" }
  if {![regexp {decaps ([0-9]+)} $output -> in_gds]} { fail "cannot count the decaps of $gds_file: $output" }
  puts "LAYOUT decaps: $in_def in the DEF, $in_report in $decap_report, $in_gds in $gds_file"
  if {$in_gds != $in_report || $in_gds != $in_def} {
    problem "decap count differs: DEF $in_def, report $in_report, GDS $in_gds"
  }

  # Sum the DEF's decap capacitance at SS from the rail capacitance table (its fourth column)
  if {[catch {open $decap_table} handle]} { fail "cannot read the rail capacitance table: $handle" }
  set rows {}
  set cell ""
  set column 0
  foreach line [split [read $handle] \n] {
    if {[regexp {^\s*\* - ``(\S+)``\s*$} $line -> cell]} {
      set column 1
    } elseif {$cell ne "" && [regexp {^\s+- (\S+)\s*$} $line -> value]} {
      incr column
      if {$column == 4} { dict set rows $cell $value }
    }
  }
  close $handle
  set decap_ff 0.0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match DECAP* $master]} continue
    if {![dict exists $rows $master] || ![string is double -strict [dict get $rows $master]]} {
      fail "no capacitance at SS for $master in $decap_table"
    }
    set decap_ff [expr {$decap_ff + [dict get $rows $master]}]
  }
  puts [format "LAYOUT decap %.2f pF at SS (at least %.2f)" [expr {$decap_ff / 1000.0}] $decap_min_pf]
  if {$decap_ff < 1000.0 * $decap_min_pf} {
    problem [format "decap %.2f pF at SS is below %.2f pF" [expr {$decap_ff / 1000.0}] $decap_min_pf]
  }
}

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

if {$problems} {
  puts "LAYOUT FAIL [expr {$problems == 1 ? "one rule" : "$problems rules"}] broken"
  exit 1
}
puts "LAYOUT PASS"
