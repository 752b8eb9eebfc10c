# EVD netlist, parasitics and constraints in a standalone timer

set platform $::env(FLOW_HOME)/platforms/asap7
set handoff $::env(READBACK_HANDOFF)
set work $::env(READBACK_WORK)
set view $::env(READBACK_VIEW)
sta::set_thread_count $::env(READBACK_THREADS)

proc readback_fail {message} {
  puts "READBACK FAIL $::view netlist: $message"
  exit 1
}

# Read the kit's cells and the macros' views at the view's corner
set tag [string toupper [lindex [split $view _] end]]
set corner [string tolower $tag]
foreach vt {R L SL} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_$date.lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib

# Read the routed netlist, its constraints and its parasitics
read_verilog $handoff/evd.v
link_design evd
set constraints [expr {[info exists ::env(READBACK_SDC)] ? $::env(READBACK_SDC) : "$handoff/evd_$view.sdc"}]
with_output_to_variable text [list read_sdc $constraints]
foreach line [split $text \n] {
  if {[regexp -nocase {warning|error} $line]} { readback_fail "constraint message: $line" }
}
read_spef $handoff/evd_$corner.spef
puts "READBACK $view netlist: evd.v, [file tail $constraints] and evd_$corner.spef read without a message"

# Compare the worst slacks and each port's slack with the layout tool's own timing of the same files.
# The worst slacks must agree within 2 ps. A port may differ by up to 20 ps, because the two timers take
# different conditional arcs of some cells (an AO32 ahead of ring_out_data[8] reads 15 ps apart at SS).
set handle [open $::env(READBACK_SUMMARY)]
set summary [read $handle]
close $handle
foreach side {max min} {
  set worst [worst_slack -$side]
  set reference [dict get $summary worst_$side]
  puts [format "READBACK %s netlist: worst %s slack %.1f ps, %.1f ps in the layout tool" $view \
    [dict get {max setup min hold} $side] $worst $reference]
  if {abs($worst - $reference) > 2.0} {
    readback_fail [format "the timers differ by %.1f ps in the worst %s slack" [expr {$worst - $reference}] $side]
  }
}
set compared 0
set largest 0.0
set where none
dict for {key reference} $summary {
  if {![string match {port *} $key]} continue
  foreach side {max min} figure_reference $reference {
    if {![string is double -strict $figure_reference] || abs($figure_reference) > 1e30} continue
    set object [get_ports -quiet [list [lindex $key 1]]]
    if {$object eq ""} { readback_fail "no port [lindex $key 1] in the netlist" }
    set figure [get_property $object slack_$side]
    if {![string is double -strict $figure] || abs($figure) > 1e30} { readback_fail "[lindex $key 1] has no $side timing" }
    incr compared
    if {abs($figure - $figure_reference) > abs($largest)} {
      set largest [expr {$figure - $figure_reference}]
      set where "[lindex $key 1] [dict get {max setup min hold} $side]"
    }
  }
}
puts [format "READBACK %s netlist: %d port slacks compared, largest difference %+.1f ps (%s)" $view $compared $largest $where]
if {abs($largest) > 20.0} { readback_fail [format "the timers differ by %.1f ps at %s" $largest $where] }
