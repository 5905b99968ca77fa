source $::env(FLOW_DIR)/open_stage.tcl
read_sdc $::env(SDC_FILE)

proc edge_of {block master_pattern} {
  set box {}
  foreach inst [$block getInsts] {
    if {[string match $master_pattern [[$inst getMaster] getName]]} {
      set inst_box [$inst getBBox]
      if {$box eq {}} {
        set box [list [$inst_box xMin] [$inst_box yMin] [$inst_box xMax] [$inst_box yMax]]
      } else {
        set box [list [expr {min([lindex $box 0], [$inst_box xMin])}] [expr {min([lindex $box 1], [$inst_box yMin])}] \
          [expr {max([lindex $box 2], [$inst_box xMax])}] [expr {max([lindex $box 3], [$inst_box yMax])}]]
      }
    }
  }
  return $box
}

proc span {low high} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set clearance [expr {round($::env(PIN_EDGE_CLEARANCE) * $dbu)}]
  return [format "%.3f-%.3f" [expr {double($low + $clearance) / $dbu}] [expr {double($high - $clearance) / $dbu}]]
}

# PIN GROUPS
set sample_ports [get_ports {smp* clk rst_n}]
set link_ports [get_ports {cmd* rng*}]
set west_ports [get_ports {s_axi_* axi_clk axi_rst_n test_mode scan_en scan_in* scan_out*}]
set grouped [llength [concat $sample_ports $link_ports $west_ports]]
if {$grouped != [llength [get_ports *]]} {
  error "[expr {[llength [get_ports *]] - $grouped}] ports belong to no pin group"
}

# SOUTH: SAMPLE GAP
set sums [edge_of $block RM_IHPSG13_1P_512x16*]
set snapshot [edge_of $block RM_IHPSG13_1P_512x32*]
set_io_pin_constraint -pin_names $sample_ports \
  -region bottom:[span [lindex $sums 2] [lindex $snapshot 0]]

# EAST: BETWEEN SNAPSHOT AND CODE MEMORY
set code [edge_of $block RM_IHPSG13_1P_64x64*]
set_io_pin_constraint -pin_names $link_ports \
  -region right:[span [lindex $snapshot 3] [lindex $code 1]]

# WEST: BETWEEN SUM BANKS AND REGISTER FILE CLUSTER
set cluster [[lindex [[lindex [$block getRegions] 0] getBoundaries] 0] yMin]
set_io_pin_constraint -pin_names $west_ports \
  -region left:[span [lindex $sums 3] $cluster]

place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V)

source $::env(FLOW_DIR)/save_stage.tcl
