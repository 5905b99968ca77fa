source $::env(FLOW_DIR)/open_stage.tcl

proc macros_of {block master_pattern} {
  set found {}
  foreach inst [$block getInsts] {
    if {[string match $master_pattern [[$inst getMaster] getName]]} {
      dict set found [$inst getName] $inst
    }
  }
  set sorted {}
  foreach name [lsort -dictionary [dict keys $found]] {
    lappend sorted [dict get $found $name]
  }
  return $sorted
}

proc microns {value} {
  return [expr {round($value * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

set core [$block getCoreArea]
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
set channel [microns $::env(MACRO_CHANNEL)]

foreach blockage [$block getBlockages] {
  if {[$blockage getInstance] eq "NULL"} {
    set halo_box [$blockage getBBox]
  }
}

set sums [macros_of $block RM_IHPSG13_1P_512x16*]
set snapshot [macros_of $block RM_IHPSG13_1P_512x32*]
set history [macros_of $block RM_IHPSG13_1P_512x64*]
set long_code [macros_of $block RM_IHPSG13_1P_256x32*]
set code [macros_of $block RM_IHPSG13_1P_64x64*]
if {[llength $sums] != 4 || [llength $snapshot] != 1 || [llength $history] != 1
    || [llength $long_code] != 1 || [llength $code] != 1} {
  error "expected four sum banks and one each of the other SRAMs"
}

proc place_sram {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus LOCKED
}

proc row_snap {y} {
  global core row_height
  return [expr {[$core yMin] + ($y - [$core yMin]) / $row_height * $row_height}]
}

# ARRANGEMENT
# MACRO_ARRANGEMENT names the plan of the specification, section Floorplan:
# landscape for the standard macro, portrait for the derivative.
switch -- $::env(MACRO_ARRANGEMENT) {
  landscape {
    # SOUTH EDGE
    # Sum banks and snapshot have their pins facing north (MX). The banks spread
    # over what the snapshot and the sample gap leave of the south edge.
    set bank_width [[[lindex $sums 0] getMaster] getWidth]
    set snapshot_width [[$snapshot getMaster] getWidth]
    set core_width [expr {[$core xMax] - [$core xMin]}]
    set bank_pitch [expr {($core_width - $snapshot_width - [microns $::env(SAMPLE_GAP)] - $bank_width) / 3}]
    set bank_pitch [expr {$bank_pitch / $site_width * $site_width}]
    if {$bank_pitch - $bank_width < $channel} {
      error "sum bank channel [expr {double($bank_pitch - $bank_width) / $dbu}] um is under $::env(MACRO_CHANNEL) um"
    }
    set x [$core xMin]
    foreach bank $sums {
      place_sram $bank $x [$core yMin] MX
      incr x $bank_pitch
    }
    place_sram $snapshot [expr {[$core xMax] - $snapshot_width}] [$core yMin] MX

    # NORTH EDGE
    # History in the northwest corner, long-code states next to it; both face south.
    set history_height [[$history getMaster] getHeight]
    place_sram $history [$core xMin] [expr {[$core yMax] - $history_height}] R0
    set long_code_x [expr {[$core xMin] + [[$history getMaster] getWidth] + $channel}]
    set long_code_x [expr {($long_code_x + $site_width - 1) / $site_width * $site_width}]
    place_sram $long_code $long_code_x [expr {[$core yMax] - [[$long_code getMaster] getHeight]}] R0
    if {$long_code_x + [[$long_code getMaster] getWidth] + $channel > [$halo_box xMin]} {
      error "long-code memory reaches into the keep-out halo or its channel"
    }

    # EAST EDGE
    # The code memory faces south, so its pinless top edge lies under the halo.
    set code_y [expr {[$halo_box yMin] - [[$code getMaster] getHeight]}]
    set code_y [expr {[$core yMin] + ($code_y - [$core yMin]) / $row_height * $row_height}]
    place_sram $code [expr {[$core xMax] - [[$code getMaster] getWidth]}] $code_y R0
  }
  portrait {
    # SOUTH EDGE
    # The four sum banks from the southwest corner, pins facing north to the
    # lanes, at the narrowest pitch that keeps the channel. The rest of the
    # edge is the sample gap for the sample pins, clk, rst_n and the sample path.
    set bank_width [[[lindex $sums 0] getMaster] getWidth]
    set bank_height [[[lindex $sums 0] getMaster] getHeight]
    set bank_pitch [expr {($bank_width + $channel + $site_width - 1) / $site_width * $site_width}]
    set x [$core xMin]
    foreach bank $sums {
      place_sram $bank $x [$core yMin] MX
      set banks_end [expr {$x + $bank_width}]
      incr x $bank_pitch
    }
    set gap [expr {[$core xMax] - $banks_end - $channel}]
    if {$gap < [microns $::env(SAMPLE_GAP)]} {
      error "the sample gap east of the sum banks is [expr {double($gap) / $dbu}] um, under $::env(SAMPLE_GAP) um"
    }

    # SNAPSHOT OVER THE SAMPLE GAP
    # Flush with the east edge, SNAPSHOT_LIFT above the core's bottom edge, its
    # pins facing south to the sample path beneath it.
    set snapshot_width [[$snapshot getMaster] getWidth]
    set snapshot_y [row_snap [expr {[$core yMin] + [microns $::env(SNAPSHOT_LIFT)] + $row_height - 1}]]
    if {$snapshot_y - [$core yMin] - $bank_height < $channel} {
      error "the snapshot memory lies within the channel of the sum banks"
    }
    place_sram $snapshot [expr {[$core xMax] - $snapshot_width}] $snapshot_y R0

    # NORTH EDGE
    # History in the northeast corner, pins facing south to the loop engine.
    set history_width [[$history getMaster] getWidth]
    set history_x [expr {[$core xMax] - $history_width}]
    place_sram $history $history_x [expr {[$core yMax] - [[$history getMaster] getHeight]}] R0
    if {$history_x - $channel < [$halo_box xMax]} {
      error "the history memory reaches into the keep-out halo or its channel"
    }

    # WEST EDGE
    # The long-code memory under the halo, its pinless top edge against it and
    # its pins facing south to tracking. The code memory CODE_MEMORY_X and
    # CODE_MEMORY_Y from the core's southwest corner, between the lanes and
    # tracking, facing as CODE_MEMORY_ORIENT says (R0 south, MX north).
    set long_code_y [row_snap [expr {[$halo_box yMin] - [[$long_code getMaster] getHeight]}]]
    place_sram $long_code [$core xMin] $long_code_y R0
    set code_x [expr {[$core xMin] + [microns $::env(CODE_MEMORY_X)]}]
    set code_y [row_snap [expr {[$core yMin] + [microns $::env(CODE_MEMORY_Y)]}]]
    place_sram $code $code_x $code_y $::env(CODE_MEMORY_ORIENT)
  }
  default {
    error "MACRO_ARRANGEMENT is '$::env(MACRO_ARRANGEMENT)', not landscape or portrait"
  }
}

# MACRO LEGALITY
set macros [concat $sums $snapshot $history $long_code $code]
set grid [$tech getManufacturingGrid]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "[$inst getName] lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    error "[$inst getName] is off the manufacturing grid"
  }
  if {[$box xMin] < [$halo_box xMax] && [$box xMax] > [$halo_box xMin]
      && [$box yMin] < [$halo_box yMax] && [$box yMax] > [$halo_box yMin]} {
    error "[$inst getName] overlaps the keep-out or its halo"
  }
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] + $channel && [$box xMax] + $channel > [$other_box xMin]
        && [$box yMin] < [$other_box yMax] + $channel && [$box yMax] + $channel > [$other_box yMin]} {
      error "[$inst getName] and [$other getName] overlap or are closer than the channel"
    }
  }
  puts [format "%-36s %-4s (%.2f, %.2f)" [$inst getName] [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}

# MACRO HALOS
cut_rows -halo_width_x $::env(MACRO_PLACE_HALO) -halo_width_y $::env(MACRO_PLACE_HALO)

# NARROW CHANNELS
# A register in a channel narrower than CHANNEL_BLOCK between two macros side
# by side lies beyond reach of every spare group, whose centres keep out of the
# band round each SRAM. Such a channel takes no cells where the macros face
# each other.
set narrow [microns $::env(CHANNEL_BLOCK)]
set blocked_channels 0
foreach inst $macros {
  set box [$inst getBBox]
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other eq $inst || [$other_box xMin] < [$box xMax] || [$other_box xMin] - [$box xMax] >= $narrow} {
      continue
    }
    set low [expr {max([$box yMin], [$other_box yMin])}]
    set high [expr {min([$box yMax], [$other_box yMax])}]
    if {$high > $low} {
      odb::dbBlockage_create $block [$box xMax] $low [$other_box xMin] $high
      incr blocked_channels
    }
  }
}
puts "narrow channels without cells: $blocked_channels"

# LOOP-ENGINE CLUSTER
# The cells that CLUSTER_PATTERN names share one region under the history
# memory, sized for their area after the scan swap at CLUSTER_DENSITY.
set members {}
set cluster_area 0.0
foreach inst [$block getInsts] {
  if {![regexp $::env(CLUSTER_PATTERN) [$inst getName]]} {
    continue
  }
  lappend members $inst
  set master [$inst getMaster]
  if {[regsub {^sg13g2_dfrbp} [$master getName] sg13g2_sdfrbp twin]} {
    set master [[ord::get_db] findMaster $twin]
  }
  set cluster_area [expr {$cluster_area + double([$master getWidth]) * [$master getHeight]}]
}
if {[llength $members] == 0} {
  error "no cells match $::env(CLUSTER_PATTERN)"
}
set side [expr {sqrt($cluster_area / $::env(CLUSTER_DENSITY))}]
set cluster_top [expr {[[$history getBBox] yMin] - [microns $::env(MACRO_PLACE_HALO)]}]
set cluster_top [expr {[$core yMin] + ($cluster_top - [$core yMin]) / $row_height * $row_height}]
set cluster_bottom [expr {$cluster_top - int(ceil($side / $row_height)) * $row_height}]
# The region starts at the core edge that the history memory is flush with
if {[[$history getBBox] xMin] == [$core xMin]} {
  set cluster_left [$core xMin]
  set cluster_right [expr {[$core xMin] + int(ceil($side / $site_width)) * $site_width}]
} else {
  set cluster_left [expr {[$core xMax] - int(ceil($side / $site_width)) * $site_width}]
  set cluster_right [$core xMax]
}

set region [odb::dbRegion_create $block loop_engine]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $cluster_left $cluster_bottom $cluster_right $cluster_top
set group [odb::dbGroup_create $region loop_engine]
foreach inst $members {
  $group addInst $inst
}
puts [format "loop-engine cluster: %d cells, %.0f um2, region %.1f x %.1f um from (%.1f, %.1f)" \
  [llength $members] [expr {$cluster_area / $dbu / $dbu}] \
  [expr {double($cluster_right - $cluster_left) / $dbu}] [expr {double($cluster_top - $cluster_bottom) / $dbu}] \
  [expr {double($cluster_left) / $dbu}] [expr {double($cluster_bottom) / $dbu}]]

# CODE MEMORY CORNER
# The code memory's pins run along one long edge, and most of the logic that
# they serve lies towards the core, so their wires turn round the corner of
# that edge away from the core edge that the memory is flush with. Global
# routing overflowed at its southwest corner at the frozen outline (run f1). A
# partial blockage over the corner thins the cells around it during global
# placement. A reach of 0 leaves it out.
set corner_reach [microns $::env(CODE_CORNER_REACH)]
set code_box [$code getBBox]
if {[$code getOrient] eq "MX"} {
  set corner_y [$code_box yMax]
} else {
  set corner_y [$code_box yMin]
}
if {[$code_box xMin] == [$core xMin]} {
  set corner_x [$code_box xMax]
} else {
  set corner_x [$code_box xMin]
}
if {$corner_reach > 0} {
  set corner [odb::dbBlockage_create $block [expr {$corner_x - $corner_reach}] \
    [expr {$corner_y - $corner_reach}] [expr {$corner_x + $corner_reach}] \
    [expr {$corner_y + $corner_reach}]]
  $corner setMaxDensity $::env(CODE_CORNER_DENSITY)
}

source $::env(FLOW_DIR)/save_stage.tcl
