# Slack at the macros

source flow/signoff_session.tcl

proc finite {value} {
  expr {$value ne "" && $value ne "INF" && abs($value) < 1e20}
}

# Keep the worst of a list of pins, with the pin that gives it
proc worst_of {pins property} {
  set worst {}
  foreach pin $pins {
    set slack [get_property $pin $property]
    if {![finite $slack]} continue
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_property $pin lib_pin_name]]
    }
  }
  if {$worst eq ""} { return {- -} }
  return $worst
}

# Collect the registers' clock arrivals to compare the macros with
set arrivals {}
foreach pin [all_registers -clock clk -clock_pins] {
  if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
  set arrival [get_property $pin arrival_max_rise]
  if {[finite $arrival]} { lappend arrivals $arrival }
}
if {[llength $arrivals] == 0} { flow_fail "no register clock pin has an arrival" }
set arrivals [lsort -real $arrivals]
set count [llength $arrivals]

set path $build/macro_slack_$corner.rpt
file mkdir [file dirname $path]
set handle [open $path w]
puts $handle "# sign-off run $signoff_out, verdict $signoff_verdict, $layout_name.def $signoff_layout, $tag corner, ps"
puts $handle [format "registers %d clock late arrival min %.1f median %.1f max %.1f" $count \
  [lindex $arrivals 0] [lindex $arrivals [expr {$count / 2}]] [lindex $arrivals end]]

# Write the slack into and out of each macro, and its clock arrival
foreach master [list $sram_master $regfile_master] {
  foreach inst [flow_macros $master] {
    set name [$inst getName]
    set inputs {}
    set outputs {}
    set clocks {}
    foreach pin [get_pins -of_objects [get_cells $name]] {
      if {[get_property $pin is_clock]} {
        lappend clocks [format "%s %.1f/%.1f" [get_property $pin lib_pin_name] \
          [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
      } elseif {[get_property $pin direction] eq "input"} {
        lappend inputs $pin
      } else {
        lappend outputs $pin
      }
    }
    set figures {}
    foreach {side pins} [list in $inputs out $outputs] {
      foreach {check property} {setup slack_max hold slack_min} {
        lassign [worst_of $pins $property] slack pin
        lappend figures [format "%s_%s %s %s" $check $side [expr {[finite $slack] ? [format %.1f $slack] : "-"}] $pin]
      }
    }
    puts $handle "$name $master clock [join $clocks {, }] | [join $figures { | }]"
  }
}
close $handle
puts "FLOW wrote $path"
