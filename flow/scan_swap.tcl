source $::env(FLOW_DIR)/open_stage.tcl

# SCAN ENABLE NET
set scan_en_port [$block findBTerm scan_en]
set scan_en [$scan_en_port getNet]
if {$scan_en eq "NULL"} {
  set scan_en [odb::dbNet_create $block scan_en]
  $scan_en_port connect $scan_en
}

# SWAP FLOPS FOR THEIR SCAN TWINS
# The twins have two more pins, so each flop is rebuilt under its own name
# with the same connections. SCD stays open until the chains are stitched.
set db [ord::get_db]
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regsub {^sg13g2_dfrbp} $master_name sg13g2_sdfrbp twin_name]} {
    continue
  }
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} {
    error "no scan twin $twin_name for [$inst getName]"
  }
  set name [$inst getName]
  set group [$inst getGroup]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_en
  if {$group ne "NULL"} {
    $group addInst $scan_inst
  }
  incr swapped
}
puts "scan swap: $swapped flops"

source $::env(FLOW_DIR)/save_stage.tcl
