# Slack through the spares that a metal-only change took

source flow/signoff_session.tcl

proc finite {value} {
  expr {$value ne "" && $value ne "INF" && abs($value) < 1e20}
}

proc worst {pins property} {
  set result ""
  foreach pin $pins {
    set slack [get_property $pin $property]
    if {[finite $slack] && ($result eq "" || $slack < $result)} { set result $slack }
  }
  if {$result eq ""} { return "-" }
  format "%.1f" $result
}

# Read the used spares and report each one's worst setup and hold slack, into its data pin and from its output
set used $::env(ECO_USED)
set path $build/new_paths_$tag.rpt
set handle [open $path w]
puts $handle "# sign-off run $signoff_out, func mode, $tag corner, ps: setup and hold slack into the inputs and from the output"
puts $handle [format "%-30s %-22s %-24s %9s %9s %9s %9s" spare cell carries setup_in hold_in setup_out hold_out]
set rows 0
foreach line [split [read [open $used]] \n] {
  if {[llength $line] != 4} continue
  lassign $line name master logic distance
  set cell [get_cells -quiet $name]
  if {$cell eq ""} { flow_fail "used spare $name is not in the sign-off netlist" }
  set inputs {}
  set outputs {}
  foreach pin [get_pins -of_objects $cell] {
    set pin_name [get_property $pin lib_pin_name]
    if {$pin_name in {CLK SE SI}} continue
    if {[get_property $pin direction] eq "input"} { lappend inputs $pin } else { lappend outputs $pin }
  }
  puts $handle [format "%-30s %-22s %-24s %9s %9s %9s %9s" $name $master $logic \
    [worst $inputs slack_max] [worst $inputs slack_min] [worst $outputs slack_max] [worst $outputs slack_min]]
  incr rows
}
close $handle
if {$rows == 0} { flow_fail "no used spare in $used" }
puts "FLOW wrote $rows used spares into $path"
