# Earliest and latest register clock pins of a sign-off run

source flow/signoff_session.tcl
unset_timing_derate

# Name the cells between the clock port and a clock pin, nearest first
proc drivers_of {pin} {
  set names {}
  set net [sta::sta_to_db_net [$pin net]]
  while {$net ne "NULL" && [llength $names] < 3} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    lappend names "[$inst getName] ([[$inst getMaster] getName])"
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ne "POWER"} {
        if {[[$iterm getMTerm] getName] in {A CLK}} { set input $iterm }
      }
    }
    if {$input eq ""} break
    set net [$input getNet]
  }
  join $names " <- "
}

set arrivals {}
foreach pin [all_registers -clock clk -clock_pins] {
  if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
  lappend arrivals [list [get_property $pin arrival_max_rise] $pin]
}
if {[llength $arrivals] == 0} { flow_fail "no register clock pin on clk" }
set arrivals [lsort -real -index 0 $arrivals]
set path $build/clock_extremes_$tag.txt
set handle [open $path w]
foreach {label entries} [list earliest [lrange $arrivals 0 4] latest [lrange $arrivals end-4 end]] {
  foreach entry $entries {
    lassign $entry arrival pin
    set line [format "%s %.1f ps %s via %s" $label $arrival [get_full_name $pin] [drivers_of $pin]]
    puts $handle $line
    puts "FLOW $line"
  }
}
close $handle
puts "FLOW wrote $path"
