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

# PIN ORDER
# Each edge keeps release 1.3's order and spacing of its pins (PIN_ORDER), so
# that the chip's wiring to the macro keeps its order. They go as one block,
# centred where the placer put that edge's pins, inside the edge's stretch.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set clearance [expr {round($::env(PIN_EDGE_CLEARANCE) * $dbu)}]
set stretches [dict create \
  south [list [expr {[lindex $sums 2] + $clearance}] [expr {[lindex $snapshot 0] - $clearance}]] \
  east [list [expr {[lindex $snapshot 3] + $clearance}] [expr {[lindex $code 1] - $clearance}]] \
  west [list [expr {[lindex $sums 3] + $clearance}] [expr {$cluster - $clearance}]]]
set order [dict create]
set file [open $::env(PIN_ORDER)]
while {[gets $file line] >= 0} {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {[llength $line] != 4 || ![dict exists $stretches [lindex $line 0]]} {
    error "pin order $::env(PIN_ORDER): unread line '$line'"
  }
  dict lappend order [lindex $line 0] [lrange $line 1 end]
}
close $file
set die [$block getDieArea]
set ordered 0
dict for {edge pins} $order {
  lassign [dict get $stretches $edge] low high
  set along [expr {$edge eq "south" ? 0 : 1}]
  set placed {}
  set sizes [dict create]
  foreach pin $pins {
    lassign $pin name layer offset
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "pin order: no port $name"
    }
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set centre [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    lappend placed [lindex $centre $along]
    dict set sizes $name [list [expr {double([$box xMax] - [$box xMin]) / $dbu}] [expr {double([$box yMax] - [$box yMin]) / $dbu}]]
  }
  set length [expr {round([lindex $pins end 2] * $dbu)}]
  if {$length > $high - $low} {
    error "pin order: the $edge pins need [expr {double($length) / $dbu}] um, the edge's stretch has [expr {double($high - $low) / $dbu}]"
  }
  set middle [expr {([tcl::mathfunc::min {*}$placed] + [tcl::mathfunc::max {*}$placed]) / 2}]
  set start [expr {min(max($middle - $length / 2, $low), $high - $length)}]
  foreach pin $pins {
    lassign $pin name layer offset
    set position [expr {double($start) / $dbu + $offset}]
    switch $edge {
      south { set location [list $position [expr {double([$die yMin]) / $dbu}]] }
      east { set location [list [expr {double([$die xMax]) / $dbu}] $position] }
      west { set location [list [expr {double([$die xMin]) / $dbu}] $position] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size [dict get $sizes $name] -force_to_die_boundary
    incr ordered
  }
}
if {$ordered != $grouped} {
  error "pin order: $ordered of $grouped ports placed in order"
}
puts "pins in release 1.3's order: $ordered"

source $::env(FLOW_DIR)/save_stage.tcl
