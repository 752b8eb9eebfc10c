# EVD constraints for integration

source flow/settings.tcl
source flow/common.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(FLOW_BUILD)
set corner $::env(FLOW_CORNER)
set mode $::env(FLOW_MODE)
set final [expr {[info exists ::env(FLOW_FINAL)] ? $::env(FLOW_FINAL) : "final"}]
set checked [expr {[info exists ::env(FLOW_SDC_CHECK)] ? $::env(FLOW_SDC_CHECK) : ""}]
set tag [dict get {slow SS typical TT fast FF} $corner]
set name evd_${mode}_[string tolower $tag]
set handoff $build/handoff
set work $build/views
file mkdir $handoff $work

# Read technology and cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/$sram_master.lef
read_lef $platform/lef/$regfile_master.lef

# Read timing at this corner alone, so that each reference pin resolves to this corner's clock arrival
foreach vt {R L SL} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_$date.lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/$sram_master.lib
read_liberty $platform/lib/NLDM/$regfile_master.lib

flow_load $final

# Read the project's constraints, or the written ones when they are checked
set ::clock_tree_built 1
if {$checked eq ""} {
  flow_read_sdc constraints/evd_$mode.sdc
} else {
  flow_read_sdc $checked
}
set_propagated_clock [all_clocks]
set parasitics [dict get {slow slow typical slow fast fast} $corner]
read_spef $build/${final}_$parasitics.spef
flow_check_constrained

# Sum up the timing that the constraints give: worst and total slack, and the slack at each port but the clocks
proc timing_summary {} {
  set summary {}
  foreach side {max min} {
    dict set summary worst_$side [worst_slack -$side]
    dict set summary total_$side [total_negative_slack -$side]
  }
  set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    dict set summary "port $name" [list [get_property $port slack_max] [get_property $port slack_min]]
  }
  return $summary
}

proc same_figure {written reference tolerance} {
  if {![string is double -strict $written] || ![string is double -strict $reference]} {
    return [expr {$written eq $reference}]
  }
  expr {$written <= $reference + 0.01 && $written >= $reference - $tolerance - 0.01}
}

set summary [timing_summary]

# Hold the written constraints to the project's. Output delays lose the credit for the clock path that the
# launching register shares with the reference pin, so an output port may read worse by up to the reference
# pin's spread of early and late arrival. Every other figure must match.
if {$checked ne ""} {
  set handle [open $work/[file rootname [file tail $checked]].plain.summary w]
  puts $handle $summary
  close $handle

  set handle [open $work/$name.summary]
  set expected [read $handle]
  close $handle
  set spread [dict get $expected spread]
  set differences 0
  set loss 0.0
  dict for {key reference} [dict remove $expected spread] {
    set tolerance 0.0
    if {[string match {port *} $key] && [get_property [get_ports [list [lindex $key 1]]] direction] eq "output"} {
      set tolerance $spread
    }
    set written [expr {[dict exists $summary $key] ? [dict get $summary $key] : "missing"}]
    set same [expr {[llength $written] == [llength $reference]}]
    foreach figure $written figure_reference $reference {
      if {$same && ![same_figure $figure $figure_reference $tolerance]} { set same 0 }
      if {$same && [string is double -strict $figure] && abs($figure) < 1e30 && abs($figure_reference) < 1e30} {
        set loss [expr {max($loss, $figure_reference - $figure)}]
      }
    }
    if {$same} continue
    incr differences
    if {$differences <= 10} { puts "FLOW $name: $key gives $written against $reference from the project's constraints" }
  }
  if {$differences} { flow_fail "$checked loses timing against constraints/evd_$mode.sdc in $differences figures" }
  puts "FLOW $checked gives the timing of constraints/evd_$mode.sdc at $tag in [dict size $expected] figures"
  puts [format "FLOW %s: an output port reads at most %.1f ps worse, within the reference spread of %.1f ps" $name $loss $spread]
  exit 0
}

# Write the constraints as the timer holds them
set written $work/$name.written.sdc
write_sdc -digits 4 $written
set handle [open $written]
set lines [split [read $handle] \n]
close $handle

set resolved 0
set spread 0.0
set output {}
foreach line $lines {
  if {[regexp {^# (generated-by|libraries):} $line]} continue

  # Leave the design unnamed, so that the constraints also read on a wrapper whose ports are the block's
  if {[string match {current_design *} $line]} continue

  # Name the driving cell without its library, so that it reads at every corner
  if {[string match {set_driving_cell *} $line]} {
    regsub { -library \S+} $line {} line
  }

  # Resolve each reference pin to its clock arrival. The timer counts an input delay from the pin's late
  # arrival for -max and its early one for -min, and an output delay the other way round.
  if {[regexp {^set_(input|output)_delay (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\](.*)$} $line -> \
        kind delay before pin after]} {
    if {[string match {*-clock_fall*} $line]} { flow_fail "a delay from a falling clock edge at a reference pin: $line" }
    set side [expr {[regexp { -max } " $before "] ? "max" : [regexp { -min } " $before "] ? "min" : ""}]
    if {$side eq ""} { flow_fail "a delay at a reference pin without -max or -min: $line" }
    set object [get_pins [list $pin]]
    set early [get_property $object arrival_min_rise]
    set late [get_property $object arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} { flow_fail "no clock arrival at $pin" }
    set spread [expr {max($spread, $late - $early)}]
    if {$kind eq "input"} {
      set value [expr {$delay + ($side eq "max" ? $late : $early)}]
    } else {
      set value [expr {$delay - ($side eq "max" ? $early : $late)}]
    }
    set line [format "set_%s_delay %.4f %s%s" $kind $value $before $after]
    incr resolved
  }
  lappend output $line
}
if {!$resolved} { flow_fail "no port delay with a reference pin in $written" }

# Keep the figures for the check of the written constraints
dict set summary spread $spread
set handle [open $work/$name.summary w]
puts $handle $summary
close $handle

set path $handoff/$name.sdc
set handle [open $path w]
puts $handle "# EVD $mode mode at $tag, from constraints/evd_$mode.sdc on the layout $final"
puts $handle "# Port delays count from the clock edge at the clock port. Each is the budget moved by the clock"
puts $handle "# arrival at the register that stands for the mean arrival at $tag."
puts $handle [join $output \n]
close $handle
puts "FLOW wrote $path, $resolved port delays resolved to numbers"
