# EVD release 1.1 netlist: release 1.0's synthesis with the changed registers' cones of the new synthesis

source flow/setup.tcl
source flow/common.tcl
read_verilog $::env(ECO_START_NETLIST)
link_design evd
set block [ord::get_db_block]

# Find nets and cells by their names without escapes, as the patch gives them
set nets {}
foreach net [$block getNets] { dict set nets [string map {\\ {}} [$net getName]] $net }
set cells {}
foreach inst [$block getInsts] { dict set cells [string map {\\ {}} [$inst getName]] $inst }

proc escaped {name} {
  string map {[ \\[ ] \\]} $name
}

proc net_of {name} {
  global nets
  if {![dict exists $nets $name]} { flow_fail "the patch names net $name, which the netlist lacks" }
  dict get $nets $name
}

proc cell_of {name} {
  global cells
  if {![dict exists $cells $name]} { flow_fail "the patch names cell $name, which the netlist lacks" }
  dict get $cells $name
}

proc master_of {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} { flow_fail "no master $name" }
  return $master
}

proc attach {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { flow_fail "[$inst getName] has no pin $pin" }
  if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  $iterm connect $net
}

# The patch's commands, with each new flop kept as the synthesis wrote it, on the clock port's net
proc eco_net {name} {
  global nets
  dict set nets $name [odb::dbNet_create [ord::get_db_block] [escaped $name]]
}

proc eco_cell {name master pins} {
  set inst [odb::dbInst_create [ord::get_db_block] [master_of $master] [escaped $name]]
  foreach {pin net} $pins { attach $inst $pin [net_of $net] }
}

proc eco_flop {name master data output_pin output clock} {
  set inst [odb::dbInst_create [ord::get_db_block] [master_of $master] [escaped $name]]
  attach $inst D [net_of $data]
  attach $inst $output_pin [net_of $output]
  attach $inst CLK [net_of $clock]
}

proc eco_connect {name pin net} {
  attach [cell_of $name] $pin [net_of $net]
}

proc eco_remove {name} {
  set inst [cell_of $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  }
  odb::dbInst_destroy $inst
}

source $::env(ECO_PATCH)

# Drop nets that the sweep left without pins
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }
}

write_verilog $::env(ECO_NETLIST)
puts "FLOW wrote $::env(ECO_NETLIST)"
