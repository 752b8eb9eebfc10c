# EVD hand-off views

source flow/settings.tcl
source flow/common.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(FLOW_BUILD)
set corner $::env(FLOW_CORNER)
set final [expr {[info exists ::env(FLOW_FINAL)] ? $::env(FLOW_FINAL) : "final"}]
set views $build/views
file mkdir $views

# Read technology and cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/$sram_master.lef
read_lef $platform/lef/$regfile_master.lef

# Read timing at this corner alone. With both corners loaded, the fast model takes the slow clock-to-output.
set tag [dict get {slow SS fast FF} $corner]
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
set copies $views/constraints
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
flow_read_sdc $copies/evd_func.sdc
set_propagated_clock [all_clocks]
read_spef $build/${final}_$corner.spef

# Write the timing model of this corner
write_timing_model -library_name evd_$corner -cell_name evd $views/evd_$corner.lib
puts "FLOW wrote $views/evd_$corner.lib"

# Write the views that no corner changes once, in the slow session
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/evd.lef
  write_verilog -remove_cells {TAPCELL* FILLER*} $views/evd.v
  write_verilog -include_pwr_gnd -remove_cells {FILLER*} $views/evd_pg.v
  file copy -force $build/$final.sdc $views/evd_func.sdc
  file copy -force $build/scan_chains.rpt $views/evd_scan_chains.rpt
  foreach name {slow fast} {
    file copy -force $build/${final}_$name.spef $views/evd_$name.spef
  }
  puts "FLOW wrote the LEF abstract, netlists, constraints, scan chains and parasitics in $views"
}
