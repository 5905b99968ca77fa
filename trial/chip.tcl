# LIBRARIES AND NETLIST
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(TRIAL_MACRO_LEF)
read_liberty $::env(TRIAL_CELL_SLOW_LIB)
read_liberty $::env(TRIAL_MACRO_SLOW_LIB)
read_verilog $::env(TRIAL_NETLIST)
link_design chip_top

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set macro [$block findInst u_macro]
set master [$macro getMaster]
set site [[lindex [[ord::get_db] getLibs] 0] findSite CoreSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc snapped {value step} {
  return [expr {int(ceil(round($value * $::dbu) / double($step))) * $step}]
}

# DIE
# The macro sits TRIAL_MARGIN in from the south-west corner, and the die
# leaves the same margin on the north and east. The macro's origin lies on
# the site and row grid, whose steps are whole track pitches, so its pins
# stay on the chip's tracks.
set margin_x [snapped $::env(TRIAL_MARGIN) $site_width]
set margin_y [snapped $::env(TRIAL_MARGIN) $row_height]
set core_x [snapped $::env(TRIAL_CORE_MARGIN) $site_width]
set core_y [snapped $::env(TRIAL_CORE_MARGIN) $row_height]
set die_x [expr {[$master getWidth] + 2 * $margin_x}]
set die_y [expr {[$master getHeight] + 2 * $margin_y}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 [microns $die_x] [microns $die_y]] \
  -core_area [list [microns $core_x] [microns $core_y] [microns [expr {$die_x - $core_x}]] [microns [expr {$die_y - $core_y}]]]

# Metal1 to Metal5 follow the cells' grid, as in the macro
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

# MACRO
$macro setOrient R0
$macro setLocation $margin_x $margin_y
$macro setPlacementStatus FIRM

# SYNTHESIZER
# The keep-out is the part of the macro's bounding box that its OVERLAP
# outline leaves free. The synthesizer stands there as a placement blockage
# and a routing blockage up to TopMetal1, abutting the outline.
set outline {}
foreach box [$master getObstructions] {
  if {[[$box getTechLayer] getType] eq "OVERLAP"} {
    lappend outline [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {![llength $outline]} {
  error "the abstract has no OVERLAP outline"
}
# The free corner is the northeast one on the standard macro and the
# northwest one on the derivative
set width [$master getWidth]
set height [$master getHeight]
proc covered {outline x y} {
  foreach box $outline {
    lassign $box x0 y0 x1 y1
    if {$x0 < $x && $x < $x1 && $y0 < $y && $y < $y1} {
      return 1
    }
  }
  return 0
}
if {![covered $outline [expr {$width - 1}] [expr {$height - 1}]]} {
  set keepout [list 0 0 $width $height]
  foreach box $outline {
    lassign $box x0 y0 x1 y1
    if {$y1 == $height} {
      lset keepout 0 [expr {max([lindex $keepout 0], $x1)}]
    }
    if {$x1 == $width} {
      lset keepout 1 [expr {max([lindex $keepout 1], $y1)}]
    }
  }
} elseif {![covered $outline 1 [expr {$height - 1}]]} {
  set keepout [list 0 0 $width $height]
  foreach box $outline {
    lassign $box x0 y0 x1 y1
    if {$y1 == $height} {
      lset keepout 2 [expr {min([lindex $keepout 2], $x0)}]
    }
    if {$x0 == 0} {
      lset keepout 1 [expr {max([lindex $keepout 1], $y1)}]
    }
  }
} else {
  error "the abstract's outline leaves no northern corner free"
}
lassign $keepout keepout_x0 keepout_y0 keepout_x1 keepout_y1
if {$keepout_x1 - $keepout_x0 <= 0 || $keepout_x1 - $keepout_x0 >= $width || $keepout_y0 >= $height} {
  error "the abstract's outline leaves no corner free"
}
set synthesizer [list [expr {$margin_x + $keepout_x0}] [expr {$margin_y + $keepout_y0}] \
  [expr {$margin_x + $keepout_x1}] [expr {$margin_y + $keepout_y1}]]
odb::dbBlockage_create $block {*}$synthesizer
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getName] ne "TopMetal2"} {
    odb::dbObstruction_create $block $layer {*}$synthesizer
  }
}
puts [format "synthesizer (%.2f, %.2f) to (%.2f, %.2f) um" {*}[lmap value $synthesizer {microns $value}]]

# Rows are cut away under the macro and the synthesizer and within a halo
# around them, so that no rail touches the macro's edge
cut_rows -halo_width_x $::env(TRIAL_HALO) -halo_width_y $::env(TRIAL_HALO)

# The two clock inputs are the die's only pins
place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V)

# POWER GRID
# Metal1 rails and TopMetal1 straps feed the chip's cells. TopMetal2 straps
# run east to west over the whole die at the pitch of the integration notes,
# VDD from TRIAL_STRAP_OFFSET above the macro's bottom edge and VSS half a
# pitch above it, and reach the macro's TopMetal1 pins where they cross them.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set strap_pitch $::env(TRIAL_STRAP_PITCH)
set strap_offset [expr {fmod([microns $margin_y] + $::env(TRIAL_STRAP_OFFSET) - [microns $core_y], $strap_pitch)}]
define_pdn_grid -name chip -voltage_domains CORE
add_pdn_stripe -grid chip -layer Metal1 -width $::env(TRIAL_RAIL_WIDTH) -followpins
add_pdn_stripe -grid chip -layer TopMetal1 -width $::env(TRIAL_TM1_WIDTH) -pitch $::env(TRIAL_TM1_PITCH) \
  -offset [expr {$::env(TRIAL_TM1_PITCH) / 2}]
add_pdn_stripe -grid chip -layer TopMetal2 -width $::env(TRIAL_STRAP_WIDTH) -pitch $strap_pitch -offset $strap_offset \
  -starts_with POWER
add_pdn_connect -grid chip -layers {Metal1 TopMetal1}
add_pdn_connect -grid chip -layers {TopMetal1 TopMetal2}

define_pdn_grid -macro -name macro -instances u_macro -voltage_domains CORE
add_pdn_connect -grid macro -layers {TopMetal1 TopMetal2}
pdngen

# PLACEMENT
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_placement -density $::env(TRIAL_DENSITY)
detailed_placement
check_placement

# ROUTING
global_route
detailed_route -output_drc $::env(TRIAL_DIR)/route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

write_db $::env(TRIAL_DIR)/chip.odb
write_def $::env(TRIAL_DIR)/chip.def

# ROUTING FIGURES
# A pin that the router reached only through the macro's own obstructions
# shows as a violation between its net and the macro, and one it never
# reached as a wiring fault or an unrouted net
set violations 0
set blocked_pins {}
set report [open $::env(TRIAL_DIR)/route_drc.rpt]
while {[gets $report line] >= 0} {
  if {[regexp {^violation type:} $line]} {
    incr violations
  } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources] && [string match "*inst:u_macro*" $sources]} {
    foreach {-> net} [regexp -all -inline {net:(\S+)} $sources] {
      if {$net ni $blocked_pins} {
        lappend blocked_pins $net
      }
    }
  }
}
close $report

set unrouted {}
foreach iterm [$macro getITerms] {
  set net [$iterm getNet]
  if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}

source $::env(WIRING_CHECK)
set wiring_faults [wiring_faults]

# Feed points: vias from TopMetal2 onto the macro's own supply pins
set feeds {}
foreach net_name {VDD VSS} {
  set pin_boxes {}
  foreach mpin [[$master findMTerm $net_name] getMPins] {
    foreach box [$mpin getGeometry] {
      lappend pin_boxes [list [expr {[$box xMin] + $margin_x}] [expr {[$box yMin] + $margin_y}] \
        [expr {[$box xMax] + $margin_x}] [expr {[$box yMax] + $margin_y}]]
    }
  }
  set count 0
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} continue
      set via [expr {[$sbox getBlockVia] ne "NULL" ? [$sbox getBlockVia] : [$sbox getTechVia]}]
      if {[[$via getTopLayer] getName] ne "TopMetal2" || [[$via getBottomLayer] getName] ne "TopMetal1"} continue
      set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
      set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
      foreach box $pin_boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
          incr count
          break
        }
      }
    }
  }
  dict set feeds $net_name $count
}

set signal_pins [llength [lmap iterm [$macro getITerms] {
  expr {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL" ? 1 : [continue]}}]]
set figures [open $::env(TRIAL_DIR)/routing.txt w]
puts $figures "die [format {%.2f x %.2f} [microns $die_x] [microns $die_y]] um, macro at [format {(%.2f, %.2f)} [microns $margin_x] [microns $margin_y]] um"
puts $figures "macro signal pins connected: $signal_pins"
puts $figures "routing violations: $violations"
puts $figures "pins reached only through the macro's obstructions: [llength $blocked_pins][expr {[llength $blocked_pins] ? " ([lrange $blocked_pins 0 9])" : ""}]"
puts $figures "unrouted pin nets: [llength $unrouted][expr {[llength $unrouted] ? " ([lrange $unrouted 0 9])" : ""}]"
puts $figures "wiring faults: $wiring_faults"
puts $figures "TopMetal2 feed points onto the macro's TopMetal1 pins: VDD [dict get $feeds VDD], VSS [dict get $feeds VSS]"
close $figures

if {$violations || [llength $blocked_pins] || [llength $unrouted] || $wiring_faults} {
  error "the chip top did not route clean"
}
if {![dict get $feeds VDD] || ![dict get $feeds VSS]} {
  error "no TopMetal2 strap reaches a supply pin of the macro"
}
