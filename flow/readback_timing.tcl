# EVD abstract and timing model in a wrapper

set platform $::env(FLOW_HOME)/platforms/asap7
set handoff $::env(READBACK_HANDOFF)
set work $::env(READBACK_WORK)
set view $::env(READBACK_VIEW)

proc readback_fail {message} {
  puts "READBACK FAIL $::view: $message"
  exit 1
}

# Read the kit's technology and cells at the view's corner, then the block's abstract and timing model
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $handoff/evd.lef
set tag [string toupper [lindex [split $view _] end]]
foreach vt {R L SL} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_$date.lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
}
set model [expr {[info exists ::env(READBACK_LIBERTY)] ? $::env(READBACK_LIBERTY) : "$handoff/evd_$view.lib"}]
read_liberty $model
read_verilog $work/evd_top.v
link_design evd_top

# Every pin of the abstract is a pin of the timing model
set block [ord::get_db_block]
set instance [$block findInst u_evd]
if {$instance eq "NULL"} { readback_fail "the wrapper holds no u_evd" }
set abstract_pins {}
foreach mterm [[$instance getMaster] getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  lappend abstract_pins [$mterm getName]
}
set model_pins [lmap pin [get_pins u_evd/*] { get_property $pin lib_pin_name }]
set missing [lmap name $abstract_pins { expr {$name in $model_pins ? [continue] : $name} }]
if {[llength $missing]} { readback_fail "abstract pins without timing: [lrange $missing 0 9]" }
puts "READBACK $view: [llength $abstract_pins] abstract pins, all in the timing model [file tail $model]"

# Read the plain constraints. Only the derates on the macros may match nothing, since the macros are inside.
tee -variable messages -quiet [list read_sdc $handoff/evd_$view.sdc]
set macro_messages 0
foreach line [split $messages \n] {
  if {![regexp -nocase {warning|error} $line]} continue
  if {![regexp {fakeram_256x64|fakeregfile_64x64} $line]} { readback_fail "constraint message: $line" }
  incr macro_messages
}
puts "READBACK $view: evd_$view.sdc read, with $macro_messages warnings and all on the macros' derates"
if {![check_setup -unconstrained_endpoints -no_clock]} { readback_fail "unconstrained endpoints" }

# Report the worst paths through the model
report_checks -path_delay max -digits 1 -format full_clock
report_checks -path_delay min -digits 1 -format full_clock
puts [format "READBACK %s: worst setup %.1f ps, worst hold %.1f ps" $view [worst_slack -max] [worst_slack -min]]

# Compare each port's slack with the block's own, timed on its netlist and parasitics with the same constraints.
# The model may read less slack, but at most 2 ps more.
set handle [open $::env(READBACK_SUMMARY)]
set summary [read $handle]
close $handle
set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]

# Leave out the ports that the mode holds constant, which the block reads as untimed and the model as zero slack
set handle [open $handoff/evd_$view.sdc]
set held [regexp -all -inline -line {^set_case_analysis \S+ \[get_ports \{([^\}]+)\}\]} [read $handle]]
close $handle
set held_ports [lmap {line port} $held { set port }]
puts "READBACK $view: held constant and not compared: $held_ports"

set report [open $work/ports_$view.txt w]
puts $report "# port setup_model setup_block hold_model hold_block (ps)"
set compared 0
set optimism {max {none 0.0} min {none 0.0}}
set pessimism {max {none 0.0} min {none 0.0}}
foreach port [lsort [lmap port [get_ports *] { get_full_name $port }]] {
  if {$port in $clock_ports || $port in $held_ports || ![dict exists $summary "port $port"]} continue
  lassign [dict get $summary "port $port"] block_max block_min
  set object [get_ports [list $port]]
  set model_max [get_property $object slack_max]
  set model_min [get_property $object slack_min]
  puts $report "$port $model_max $block_max $model_min $block_min"
  foreach side {max min} model [list $model_max $model_min] reference [list $block_max $block_min] {
    set timed [expr {[string is double -strict $model] && abs($model) < 1e30}]
    set timed_reference [expr {[string is double -strict $reference] && abs($reference) < 1e30}]
    if {$timed != $timed_reference} { readback_fail "$port has [expr {$timed ? "" : "no "}]$side timing in the model, against $reference in the block" }
    if {!$timed} continue
    incr compared
    set difference [expr {$model - $reference}]
    if {$difference > [lindex [dict get $optimism $side] 1]} { dict set optimism $side [list $port $difference] }
    if {$difference < [lindex [dict get $pessimism $side] 1]} { dict set pessimism $side [list $port $difference] }
  }
}
close $report
foreach side {max min} {
  set check [dict get {max setup min hold} $side]
  lassign [dict get $optimism $side] high_port high
  lassign [dict get $pessimism $side] low_port low
  puts [format "READBACK %s: %s at the ports, model against block, from %+.1f ps (%s) to %+.1f ps (%s)" \
    $view $check $low $low_port $high $high_port]
  if {$high > 2.0} { readback_fail [format "the model reads %.1f ps more %s slack at %s than the block" $high $check $high_port] }
}
puts "READBACK $view: $compared port slacks compared, listed in $work/ports_$view.txt"
