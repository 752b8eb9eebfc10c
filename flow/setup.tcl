# EVD layout session setup

source flow/settings.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(FLOW_BUILD)

# Read technology and cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/$sram_master.lef
read_lef $platform/lef/$regfile_master.lef

# Read timing at the slow and fast corners
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach vt {R L SL} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_$date.lib.gz
    }
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
  }
  read_liberty -corner $corner $platform/lib/NLDM/$sram_master.lib
  read_liberty -corner $corner $platform/lib/NLDM/$regfile_master.lib
}

# Bar cells that repair must not choose
set_dont_use $layout_dont_use
