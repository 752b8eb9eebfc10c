# EVD register cloning

source flow/setup.tcl
source flow/common.tcl
flow_load place
flow_read_sdc constraints/evd_func.sdc
source $platform/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer
estimate_parasitics -placement

set block [ord::get_db_block]

# Split loads in halves across their wider spread until each group is small enough
proc split_loads {loads limit} {
  if {[llength $loads] <= $limit} { return [list $loads] }
  set xs [lmap load $loads { lindex $load 0 }]
  set ys [lmap load $loads { lindex $load 1 }]
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >=
                  ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
  set sorted [lsort -real -index $axis $loads]
  set half [expr {[llength $sorted] / 2}]
  concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $limit] [split_loads [lrange $sorted $half end] $limit]
}

proc center {loads} {
  set x 0
  set y 0
  foreach load $loads {
    set x [expr {$x + [lindex $load 0]}]
    set y [expr {$y + [lindex $load 1]}]
  }
  list [expr {round($x / [llength $loads])}] [expr {round($y / [llength $loads])}]
}

# Count a broadcast by the sinks behind its buffers, leaving out the scan inputs that stitching will move
set buffers {}
proc sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] eq "SI"} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend ::buffers $inst
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} { lappend found {*}[sinks [$pin getNet]] }
      }
    } else {
      lappend found $iterm
    }
  }
  return $found
}

# Pick the broadcast registers that placed timing shows late or widely loaded
set candidates {}
foreach inst [$block getInsts] {
  if {![flow_is_scan_flop $inst]} continue
  set name [$inst getName]
  set matched 0
  foreach {unit pattern} $clone_patterns {
    if {[string match ${unit}.* $name] && [string match $pattern $name]} { set matched 1 }
  }
  if {$matched} { lappend candidates $inst }
}
if {![llength $candidates]} { flow_fail "no register matches the clone patterns" }

set cloned 0
set added 0
foreach inst $candidates {
  set output [$inst findITerm QN]
  set net [$output getNet]
  if {$net eq "NULL"} continue
  set loads {}
  foreach iterm [sinks $net] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend loads [list $x $y $iterm]
  }
  set slack [get_property [sta::find_pin "[$inst getName]/QN"] slack_max]
  set limit [expr {$slack < $clone_slack ? $clone_late_fanout : $clone_fanout}]
  if {[llength $loads] <= $limit} continue

  # Keep the group nearest the register on the register itself
  set groups [split_loads $loads $limit]
  set origin [$inst getLocation]
  set nearest 0
  set best Inf
  set index 0
  foreach group $groups {
    lassign [center $group] x y
    set distance [expr {abs($x - [lindex $origin 0]) + abs($y - [lindex $origin 1])}]
    if {$distance < $best} {
      set best $distance
      set nearest $index
    }
    incr index
  }

  # Name each copy as synthesis names its own register copies, ahead of the cell's suffix
  if {![regexp {^(.*?)(\$_[A-Z0-9_]+_)?$} [$inst getName] -> base suffix]} { set base [$inst getName] }

  set index 0
  set copy 0
  foreach group $groups {
    if {$index == $nearest} {
      incr index
      continue
    }
    incr copy
    set clone_name "${base}_copy$copy$suffix"
    set clone [odb::dbInst_create $block [$inst getMaster] $clone_name]
    foreach pin {D CLK SE} {
      set pin_net [[$inst findITerm $pin] getNet]
      if {$pin_net ne "NULL"} { [$clone findITerm $pin] connect $pin_net }
    }
    set clone_net [odb::dbNet_create $block "${base}_copy${copy}_q"]
    [$clone findITerm QN] connect $clone_net
    [$clone findITerm SI] connect $clone_net
    foreach load $group {
      set iterm [lindex $load 2]
      $iterm disconnect
      $iterm connect $clone_net
    }
    lassign [center $group] x y
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    incr added
    incr index
  }
  incr cloned
  puts "FLOW cloned [$inst getName] ([llength $loads] loads, slack $slack) into [llength $groups]"
}
# Remove the buffers that the copies left without loads, until none is left
set removed 0
set names [lsort -unique [lmap inst $buffers { $inst getName }]]
set found 1
while {$found} {
  set found 0
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    foreach pin [$inst getITerms] {
      if {![$pin isOutputSignal]} continue
      set net [$pin getNet]
      if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} { odb::dbNet_destroy $net }
        incr removed
        set found 1
      }
      break
    }
  }
}
global_connect
puts "FLOW cloned $cloned registers, $added copies added, $removed buffers removed"

estimate_parasitics -placement
flow_report_timing clone
flow_save clone
