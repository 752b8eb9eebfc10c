# Clock tree arrival of a sign-off run

source flow/signoff_session.tcl

# Take the derates off, so that each arrival is the extracted delay alone.
# Uncertainty never enters an arrival.
unset_timing_derate

proc finite {value} {
  expr {$value ne "" && $value ne "INF" && abs($value) < 1e20}
}

proc is_macro {pin} {
  [[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock
}

# Give the count, earliest and latest arrival of the rising edge over a list of pins
proc spread {pins} {
  set earliest {}
  set latest {}
  set count 0
  foreach pin $pins {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![finite $early] || ![finite $late]} { flow_fail "no clock arrival at [get_full_name $pin]" }
    if {$earliest eq "" || $early < $earliest} { set earliest $early }
    if {$latest eq "" || $late > $latest} { set latest $late }
    incr count
  }
  list $count $earliest $latest
}

# Collect the macro clock pins once, with the clocks that reach each
set macro_pins {}
foreach master [list $sram_master $regfile_master] {
  foreach inst [flow_macros $master] {
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
      if {[get_property $pin is_clock]} { lappend macro_pins $pin }
    }
  }
}
if {[llength $macro_pins] == 0} { flow_fail "no macro clock pin found" }

set path $build/clock_tree_$tag.tsv
file mkdir [file dirname $path]
set handle [open $path w]
puts $handle "# sign-off run $signoff_out, verdict $signoff_verdict, $layout_name.def $signoff_layout, $tag corner, ps"

# Split each clock's sinks into registers and macros, and write their spread
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
  set registers {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![is_macro $pin]} { lappend registers $pin }
  }
  set macros {}
  foreach pin $macro_pins {
    if {$clock in [lmap reaching [get_property $pin clocks] { get_name $reaching }]} { lappend macros $pin }
  }
  if {[llength $registers] == 0} { flow_fail "$clock reaches no register clock pin" }
  foreach {group pins} [list registers $registers macros $macros] {
    lassign [spread $pins] count earliest latest
    if {$count == 0} {
      puts $handle [join [list $tag $clock $group 0 - - -] \t]
      puts "FLOW $tag $clock $group: none"
      continue
    }
    set skew [expr {$latest - $earliest}]
    puts $handle [join [list $tag $clock $group $count [format %.1f $earliest] [format %.1f $latest] [format %.1f $skew]] \t]
    puts [format "FLOW %s %s %s: %d clock pins, arrival %.1f to %.1f ps, skew %.1f ps" \
      $tag $clock $group $count $earliest $latest $skew]
  }
}
close $handle
puts "FLOW wrote $path"
