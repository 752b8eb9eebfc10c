# Timing of a sign-off run

source flow/settings.tcl
source flow/common.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(FLOW_BUILD)
set signoff_out $::env(SIGNOFF_OUT)
set corner [expr {[info exists ::env(FLOW_CORNER)] ? $::env(FLOW_CORNER) : "slow"}]
set tag [dict get {slow SS typical TT fast FF} $corner]

# Take the netlist and the parasitics that the run timed, and its report
set signoff_netlist $signoff_out/layout/final.v
set signoff_parasitics $signoff_out/parasitics/$tag.spef
set signoff_report $signoff_out/report.json
foreach path [list $signoff_netlist $signoff_parasitics $signoff_report] {
  if {![file isfile $path]} { flow_fail "the sign-off run has no $path" }
}

# Read technology and one corner, as sign-off times each corner alone
suppress_message STA 1212
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/$sram_master.lef
read_lef $platform/lef/$regfile_master.lef
foreach vt {R L SL} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_$date.lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/$sram_master.lib
read_liberty $platform/lib/NLDM/$regfile_master.lib

read_verilog $signoff_netlist
link_design evd

# Stop at parasitics that name nets or pins the netlist lacks, since they come from another layout
tee -variable messages -quiet [list read_spef $signoff_parasitics]
puts -nonewline $messages
if {[regexp -line {^.*(not found|WARNING).*$} $messages line]} { flow_fail "the parasitics do not fit the netlist: $line" }

# Read the constraints after the parasitics, as sign-off does, because the port budgets count from the mean clock arrival
set ::clock_tree_built 1
flow_read_sdc constraints/evd_func.sdc
set_propagated_clock [all_clocks]
puts "FLOW timed $signoff_netlist with $signoff_parasitics at the $corner corner"

# Read the layout and the sign-off figures of the run from its report
set handle [open $signoff_report]
set report_text [read $handle]
close $handle
proc signoff_figure {name} {
  if {![regexp "\"$name\": (\[-0-9.e+\]+)" $::report_text -> value]} { flow_fail "the sign-off report gives no $name" }
  return $value
}
# The ECO's layout comes first, since the report also names the start layout of [frozen]
if {![regexp {"[^"]*/(patch)\.def": "([0-9a-f]{12})} $report_text -> ::layout_name signoff_layout]
    && ![regexp {"[^"]*/(final|eco)\.def": "([0-9a-f]{12})} $report_text -> ::layout_name signoff_layout]} {
  flow_fail "the sign-off report names no layout DEF"
}
if {![regexp {"verdict": "([A-Z]+)"} $report_text -> signoff_verdict]} { flow_fail "the sign-off report gives no verdict" }

# The figures must agree with the run, or they are not the sign-off figures
set signoff_worst [dict create]
foreach {check figure} {max setup min hold} {
  set own [worst_slack -$check]
  set reported [expr {1000.0 * [signoff_figure ${figure}_slack_func_${tag}_ns]}]
  dict set signoff_worst $figure $reported
  puts [format "FLOW worst %s slack %.2f ps, %.2f ps in the sign-off report" $figure $own $reported]
  if {abs($own - $reported) > 0.05} {
    flow_fail [format "worst %s slack %.2f ps differs from the sign-off figure %.2f ps" $figure $own $reported]
  }
}

