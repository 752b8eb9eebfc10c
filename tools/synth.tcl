# EVD synthesis

source flow/settings.tcl
set root [pwd]
set out $::env(SYNTH_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $out

set_thread_count $::env(FLOW_THREADS)

# Read libraries, slow corner, macros last
foreach vt {L R SL} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_$date.lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# Bar cells that layout or scan cannot use, and the flavors left out
set barred $synth_dont_use
foreach vt {L R SL} {
  if {$vt ni $synth_vt} { lappend barred *_ASAP7_75t_$vt }
}
set_dont_use $barred

# Read sources, macros as boxes
set files {}
set list [open $::env(RTL_FILES)]
foreach line [split [read $list] \n] {
  set line [string trim $line]
  if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} continue
  lappend files $line
}
close $list
set macros {fakeram_256x64 fakeregfile_64x64}
set boxes {}
foreach file $files {
  set handle [open $file]
  set text [read $handle]
  close $handle
  foreach macro $macros {
    if {[regexp "module\\s+$macro\\M" $text]} { lappend boxes $macro }
  }
}
set options {}
foreach box [lsort -unique $boxes] { lappend options -blackbox $box }
read_rtl -top evd {*}$options {*}$files

# Keep registers by name for the equivalence check
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff -read_dir $root/constraints constraints/evd_func.sdc

# Price the leakage of SLVT to hold its share down
set_layout_estimate -figures [list leak_price $synth_slvt_price]
synthesize -effort $synth_effort -stages $out/stages

# Write netlist and reports
write_netlist $out/evd.v
write_register_record -flat $out/registers.tsv
report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
report_checks -path_count 20 > $out/timing.rpt
