source $::env(FLOW_DIR)/open_stage.tcl

# GLOBAL CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal1 rails follow the rows, which end at the keep-out halo. The rails run
# parallel to the Metal5 straps and take their vias from TopMetal1, so the
# straps sit midway between two rails to leave the via stacks room.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $::env(PDN_RAIL_WIDTH) -followpins
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]
set strap_offset [expr {$row_height / 2}]
add_pdn_stripe -grid core -layer Metal5 -width $::env(PDN_M5_WIDTH) -pitch $::env(PDN_M5_PITCH) \
  -offset $strap_offset -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(PDN_TM1_WIDTH) -pitch $::env(PDN_TM1_PITCH) \
  -offset [expr {$::env(PDN_TM1_PITCH) / 2}] -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM GRID
# The SRAM supply pins run upright on Metal4 and Metal5 straps cross them.
# VDDARRAY! of the code memory is only 19 um long, hence the finer pitch.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams [$inst getName]
  }
}
define_pdn_grid -macro -name sram -instances $srams -voltage_domains CORE \
  -halo $::env(MACRO_PLACE_HALO) -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $::env(PDN_M5_WIDTH) -pitch $::env(PDN_SRAM_M5_PITCH) \
  -offset $strap_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# SUPPLY CHECKS
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

source $::env(FLOW_DIR)/save_stage.tcl
