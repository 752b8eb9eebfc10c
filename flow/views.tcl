# EVD timing model

source flow/settings.tcl
source flow/common.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(FLOW_BUILD)
set corner $::env(FLOW_CORNER)
set mode $::env(FLOW_MODE)
set final [expr {[info exists ::env(FLOW_FINAL)] ? $::env(FLOW_FINAL) : "final"}]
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

# Read timing at this corner alone. With two corners loaded, the fast model takes the slow clock-to-output.
set tag [dict get {slow SS typical TT fast FF} $corner]
foreach vt {R L SL} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_$date.lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/$sram_master.lib
read_liberty $platform/lib/NLDM/$regfile_master.lib

flow_load $final

# Copy the constraints without their driving cells, which a timing model would count into every input arc
set copies $work/constraints_${corner}_$mode
file mkdir $copies
foreach path [glob constraints/*.sdc] {
  set handle [open $path]
  set lines [split [read $handle] \n]
  close $handle
  set handle [open $copies/[file tail $path] w]
  puts $handle [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}] \n]
  close $handle
}
set ::clock_tree_built 1
flow_read_sdc $copies/evd_$mode.sdc
set_propagated_clock [all_clocks]

# The kit has one set of extraction rules, so the typical corner reads the same wires as the slow one.
set parasitics [dict get {slow slow typical slow fast fast} $corner]
read_spef $build/${final}_$parasitics.spef

# Write the timing model of this corner and mode
set name evd_${mode}_[string tolower $tag]
write_timing_model -library_name $name -cell_name evd $handoff/$name.lib
puts "FLOW wrote $handoff/$name.lib"
