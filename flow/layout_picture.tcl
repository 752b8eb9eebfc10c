# EVD layout picture

set platform $::env(FLOW_HOME)/platforms/asap7
set final [expr {[info exists ::env(FLOW_FINAL)] ? $::env(FLOW_FINAL) : "final"}]
set definition $::env(FLOW_BUILD)/$final.def
set picture $::env(FLOW_BUILD)/$final.png

# Read the cells' abstracts and the layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_def $definition

# Draw the cells and signal wires, without fillers and the supply mesh that would hide them
puts "PICTURE writing $picture"
save_image -width 400 -display_option {{Instances/Physical/Fill cell} false} \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} $picture
