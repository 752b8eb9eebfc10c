# EVD scan flop swap

source flow/setup.tcl
source flow/common.tcl
flow_load floorplan

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} { flow_fail "scan_en drives nothing" }

# Replace each plain flop by the scan flop of the same drive and flavor
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(L|R|SL)$} $master -> drive flavor]} {
    set kind [$inst getMaster]
    if {[$kind isSequential] && ![$kind isBlock] && ![string match ICG* $master] && ![string match SDFH* $master]} {
      flow_fail "flop [$inst getName] ($master) has no scan twin"
    }
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
  }
  [$scan findITerm SE] connect $scan_enable

  # Until the chains are stitched, each flop's scan input reads its own output, which loads it as the chain will.
  set output [dict get $nets QN]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "${name}_scan"]
    [$scan findITerm QN] connect $output
  }
  [$scan findITerm SI] connect $output
  incr swapped
}
global_connect
puts "FLOW swapped $swapped flops to scan flops"

flow_check_supplies
flow_save scan
