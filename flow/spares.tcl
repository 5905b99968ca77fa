source $::env(FLOW_DIR)/open_stage.tcl

proc microns {value} {
  return [expr {round($value * $::dbu)}]
}

set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set grid [microns $::env(SPARE_GRID)]
set span [microns $::env(SPARE_SPAN)]

# GROUP BLOCK
# A group is a block of two rows, its cells dealt largest first to the
# shorter row.
set kinds {}
foreach entry $::env(SPARE_CELLS) {
  lassign [split $entry :] kind master_name
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no cell $master_name for spare kind $kind"
  }
  dict incr kind_count $kind
  lappend kinds [list $kind [expr {[dict get $kind_count $kind] - 1}] $master [expr {[$master getWidth] / $site_width}]]
}
set kinds [lsort -integer -decreasing -index 3 $kinds]
set block_rows {{} {}}
set row_sites {0 0}
foreach kind $kinds {
  set row [expr {[lindex $row_sites 1] < [lindex $row_sites 0]}]
  lset block_rows $row end+1 [list {*}$kind [lindex $row_sites $row]]
  lset row_sites $row [expr {[lindex $row_sites $row] + [lindex $kind 3]}]
}
set block_sites [tcl::mathfunc::max {*}$row_sites]

# EXCLUDED AREAS
# The keep-out and its halo, and every macro with its halo and the channel in
# front of it, where the SRAM pins' wires and read registers crowd.
set excluded {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend excluded [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set clearance [microns [expr {$::env(MACRO_PLACE_HALO) + $::env(SPARE_CLEARANCE)}]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend excluded [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
      [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
  }
}

proc is_excluded {x y margin} {
  foreach box $::excluded {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 - $margin && $x < $x1 + $margin && $y > $y0 - $margin && $y < $y1 + $margin} {
      return 1
    }
  }
  return 0
}

# REGISTERS
# Each register must have a whole group within its reach. Registers of the
# control unit, the loop engine and tracking get the shorter reach, so their
# groups stand closer together.
set registers {}
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set reach [expr {[regexp $::env(SPARE_DENSE_PATTERN) [$inst getName]] ? $::env(SPARE_REACH_DENSE) : $::env(SPARE_REACH)}]
  lappend registers [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] [microns $reach]]
}
puts "registers: [llength $registers]"

# Registers by grid bin, for the search around each candidate centre
foreach register $registers index [lsearch -all $registers *] {
  lassign $register x y
  lappend bins([expr {($x - [$core xMin]) / $grid}],[expr {($y - [$core yMin]) / $grid}]) $index
}

# CANDIDATE CENTRES
# A point of the grid is a candidate if a group around it stays inside the
# core and clear of the excluded areas.
set candidates {}
for {set y [expr {[$core yMin] + $grid / 2}]} {$y < [$core yMax]} {incr y $grid} {
  for {set x [expr {[$core xMin] + $grid / 2}]} {$x < [$core xMax]} {incr x $grid} {
    if {$x - $span < [$core xMin] || $x + $span > [$core xMax] || $y - $span < [$core yMin] || $y + $span > [$core yMax]} {
      continue
    }
    if {![is_excluded $x $y $span]} {
      lappend candidates [list $x $y]
    }
  }
}

# Which registers each candidate reaches
set bin_reach [expr {int(ceil(double([microns [expr {max($::env(SPARE_REACH), $::env(SPARE_REACH_DENSE))}]]) / $grid))}]
set reaching {}
foreach candidate $candidates index [lsearch -all $candidates *] {
  lassign $candidate x y
  set bin_x [expr {($x - [$core xMin]) / $grid}]
  set bin_y [expr {($y - [$core yMin]) / $grid}]
  set reached {}
  for {set i [expr {$bin_x - $bin_reach}]} {$i <= $bin_x + $bin_reach} {incr i} {
    for {set j [expr {$bin_y - $bin_reach}]} {$j <= $bin_y + $bin_reach} {incr j} {
      if {![info exists bins($i,$j)]} {
        continue
      }
      foreach register_index $bins($i,$j) {
        lassign [lindex $registers $register_index] register_x register_y reach
        if {hypot($register_x - $x, $register_y - $y) <= $reach} {
          lappend reached $register_index
          lappend reached_by($register_index) $index
        }
      }
    }
  }
  lappend reaching $reached
  set open_count($index) [llength $reached]
}

# GROUP CENTRES
# Greedy cover that counts the groups of each register: the candidate that
# reaches the most registers still short of SPARE_COVER groups takes the next
# group, until no candidate reaches a register that is short.
set cover $::env(SPARE_COVER)
foreach index [lsearch -all $registers *] {
  set need($index) $cover
  set count($index) 0
}
set chosen {}

# Two blocks stand apart by more than their size and the placement search,
# so that each finds room near its centre
set search [microns $::env(SPARE_SEARCH)]
set spacing_x [expr {$block_sites * $site_width + 2 * $search}]
set spacing_y [expr {2 * $row_height + 2 * $search}]
while 1 {
  set best -1
  set best_count 0
  foreach index [lsearch -all $candidates *] {
    if {$open_count($index) > $best_count} {
      set best $index
      set best_count $open_count($index)
    }
  }
  if {$best < 0} {
    break
  }
  lappend chosen $best
  lassign [lindex $candidates $best] best_x best_y
  foreach index [lsearch -all $candidates *] {
    lassign [lindex $candidates $index] x y
    if {abs($x - $best_x) < $spacing_x && abs($y - $best_y) < $spacing_y} {
      set open_count($index) [expr {-[llength $registers]}]
    }
  }
  foreach register_index [lindex $reaching $best] {
    incr count($register_index)
    if {$need($register_index) == 0} {
      continue
    }
    incr need($register_index) -1
    if {$need($register_index) == 0} {
      foreach index $reached_by($register_index) {
        incr open_count($index) -1
      }
    }
  }
}

set stranded {}
foreach index [array names count] {
  if {$count($index) == 0} {
    lappend stranded [lrange [lindex $registers $index] 0 1]
  }
}
if {[llength $stranded]} {
  error "[llength $stranded] registers are beyond reach of any candidate centre, first at [lindex $stranded 0]"
}

# Groups that no register they reach needs, latest first
set kept {}
foreach group [lreverse $chosen] {
  set needed 0
  foreach register_index [lindex $reaching $group] {
    if {$count($register_index) <= min($cover, [llength $reached_by($register_index)])} {
      set needed 1
      break
    }
  }
  if {$needed} {
    lappend kept $group
    continue
  }
  foreach register_index [lindex $reaching $group] {
    incr count($register_index) -1
  }
}
puts "groups: [llength $chosen] by the cover, [llength $kept] kept"

# A group that some register has alone in reach cannot be used without
# leaving it out of reach
set short 0
set sole {}
foreach index [array names count] {
  if {$count($index) >= $cover} {
    continue
  }
  incr short
  if {$count($index) == 1} {
    foreach group $reached_by($index) {
      if {$group in $kept} {
        dict set sole $group 1
      }
    }
  }
}
puts "registers with fewer than $cover groups in reach: $short"
puts "groups usable alone, as planned: [expr {[llength $kept] - [dict size $sole]}] of [llength $kept]"

# BUDGET
# The groups may take SPARE_AREA_SHARE percent of the standard-cell area,
# their own included. The cells that later stages add only lower the share.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![$master isFiller] && [$master getType] ne "CORE_WELLTAP"} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
set group_area 0.0
foreach kind $kinds {
  set master [lindex $kind 2]
  set group_area [expr {$group_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set planned_area [expr {[llength $kept] * $group_area}]
set budget [expr {$::env(SPARE_AREA_SHARE) / (100.0 - $::env(SPARE_AREA_SHARE)) * $cell_area}]
puts [format "budget: %.0f um2 for %.0f um2 of placed cells, %d groups of %.1f um2 take %.0f um2" \
  $budget $cell_area [llength $kept] $group_area $planned_area]
if {$planned_area > $budget} {
  error [format "%d groups take %.0f um2, over the budget of %.0f um2 (%.1f %%)" \
    [llength $kept] $planned_area $budget $::env(SPARE_AREA_SHARE)]
}

set centres [lsort -integer -index 0 [lsort -integer -index 1 [lmap index $kept {lindex $candidates $index}]]]

# SITES
# Each row of the core as a list of sites: free (0), taken by a cell that
# legalisation may move (1), or blocked by a macro, a fixed cell, an excluded
# area or the lack of a row (2). Rows cut around macros share the core's grid.
set core_sites [expr {([$core xMax] - [$core xMin]) / $site_width}]
set first_row_y [tcl::mathfunc::min {*}[lmap row [$block getRows] {lindex [$row getOrigin] 1}]]
foreach row [$block getRows] {
  set box [$row getBBox]
  set k [expr {([$box yMin] - $first_row_y) / $row_height}]
  if {([$box xMin] - [$core xMin]) % $site_width != 0} {
    error "row [$row getName] is off the core's site grid"
  }
  if {![info exists taken($k)]} {
    set taken($k) [lrepeat $core_sites 2]
    set row_orient($k) [$row getOrient]
  }
  set first [expr {([$box xMin] - [$core xMin]) / $site_width}]
  set last [expr {([$box xMax] - [$core xMin]) / $site_width - 1}]
  for {set site $first} {$site <= $last} {incr site} {
    lset taken($k) $site 0
  }
}

proc take {x0 y0 x1 y1 state} {
  set first [expr {max(0, ($y0 - $::first_row_y) / $::row_height)}]
  set last [expr {($y1 - $::first_row_y + $::row_height - 1) / $::row_height - 1}]
  for {set k $first} {$k <= $last} {incr k} {
    if {![info exists ::taken($k)]} {
      continue
    }
    set first_site [expr {max(0, ($x0 - [$::core xMin]) / $::site_width)}]
    set last_site [expr {min($::core_sites - 1, ($x1 - [$::core xMin] + $::site_width - 1) / $::site_width - 1)}]
    for {set site $first_site} {$site <= $last_site} {incr site} {
      if {[lindex $::taken($k) $site] < $state} {
        lset ::taken($k) $site $state
      }
    }
  }
}

foreach inst [$block getInsts] {
  set box [$inst getBBox]
  take [$box xMin] [$box yMin] [$box xMax] [$box yMax] [expr {[$inst isFixed] ? 2 : 1}]
}
foreach box $excluded {
  take {*}$box 2
}

# Taken and blocked sites of a row from its first site up to each site
proc counts {k first last} {
  set moved 0
  set blocked 0
  set counts [list [list 0 0]]
  for {set site $first} {$site <= $last} {incr site} {
    set state [lindex $::taken($k) $site]
    if {$state == 1} {
      incr moved
    } elseif {$state == 2 || $state eq ""} {
      incr blocked
    }
    lappend counts [list $moved $blocked]
  }
  return $counts
}

# GROUPS
# Each group takes the block position within SPARE_SEARCH of its centre that
# covers the fewest placed cells, the nearest of equals. Its cells are fixed,
# and legalisation then moves the cells that they cover.
set window [expr {$search / $site_width}]
set digits [string length [expr {[llength $centres] - 1}]]
set spares {}
set spare_area 0
set covered_sites 0

foreach centre $centres group [lsearch -all $centres *] {
  lassign $centre x y
  set group_name [format "spare_%0${digits}d" $group]
  set centre_k [expr {($y - $first_row_y) / $row_height}]
  set best {}
  for {set k [expr {$centre_k - $search / $row_height}]} {$k <= $centre_k + $search / $row_height} {incr k} {
    if {![info exists taken($k)] || ![info exists taken([expr {$k + 1}])]} {
      continue
    }
    set centre_site [expr {($x - [$core xMin]) / $site_width - $block_sites / 2}]
    set first [expr {$centre_site - $window}]
    set last [expr {$centre_site + $window + $block_sites}]
    set lower_counts [counts $k $first $last]
    set upper_counts [counts [expr {$k + 1}] $first $last]
    set distance_y [expr {abs($first_row_y + ($k + 1) * $row_height - $y)}]
    for {set start $first} {$start <= $centre_site + $window} {incr start} {
      set moved 0
      set blocked 0
      foreach counts [list $lower_counts $upper_counts] {
        lassign [lindex $counts [expr {$start - $first}]] moved_before blocked_before
        lassign [lindex $counts [expr {$start - $first + $block_sites}]] moved_after blocked_after
        incr moved [expr {$moved_after - $moved_before}]
        incr blocked [expr {$blocked_after - $blocked_before}]
      }
      if {$blocked > 0 || $start < 0} {
        continue
      }
      set distance [expr {abs($start - $centre_site) * $site_width + $distance_y}]
      if {$best eq "" || $moved < [lindex $best 0] || ($moved == [lindex $best 0] && $distance < [lindex $best 1])} {
        set best [list $moved $distance $k $start]
      }
    }
  }
  if {$best eq ""} {
    error "no room for $group_name within $::env(SPARE_SEARCH) um of its centre"
  }
  lassign $best moved distance k start
  incr covered_sites $moved

  set members {}
  foreach block_row $block_rows offset {0 1} {
    set row_y [expr {$first_row_y + ($k + $offset) * $row_height}]
    foreach kind $block_row {
      lassign $kind kind_name number master width position
      set cell_x [expr {[$core xMin] + ($start + $position) * $site_width}]
      set inst [odb::dbInst_create $block $master ${group_name}_${kind_name}_$number]
      $inst setOrient $row_orient([expr {$k + $offset}])
      $inst setLocation $cell_x $row_y
      $inst setPlacementStatus FIRM
      lappend members [list $kind_name $inst]
      set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    take [expr {[$core xMin] + $start * $site_width}] $row_y [expr {[$core xMin] + ($start + $block_sites) * $site_width}] \
      [expr {$row_y + $row_height}] 2
  }
  lappend spares [list $group_name $members]
}
puts "sites of placed cells under the groups: $covered_sites"

# CLOCK AND TIES
# The flip-flops' clock pins join the core clock ahead of the tree, since an
# unclocked register fails the timing checks. The other clock, gate and
# scan-enable pins go to a tie-low cell and the reset to the tie-high cell.
# Data pins fill the tie-low cells, then the tie-high cell, at most
# SPARE_TIE_FANOUT pins a tie. Outputs stay open.
set fanout $::env(SPARE_TIE_FANOUT)
set clock_net [[$block findBTerm $::env(SPARE_CLOCK_PORT)] getNet]
foreach entry $spares {
  lassign $entry group_name members
  set low {}
  set high {}
  set pins_low {}
  set pins_high {}
  set pins_data {}
  foreach member $members {
    lassign $member kind_name inst
    set tie_pin [$inst findITerm L_LO]
    if {$tie_pin ne "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_net"]
      $tie_pin connect $net
      lappend low $net
      continue
    }
    set tie_pin [$inst findITerm L_HI]
    if {$tie_pin ne "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_net"]
      $tie_pin connect $net
      lappend high $net
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isClocked] && $kind_name in $::env(SPARE_CLOCKED_KINDS)} {
        $iterm connect $clock_net
      } elseif {$pin in $::env(SPARE_LOW_PINS)} {
        lappend pins_low $iterm
      } elseif {$pin in $::env(SPARE_HIGH_PINS)} {
        lappend pins_high $iterm
      } else {
        lappend pins_data $iterm
      }
    }
  }
  if {[llength $low] == 0 || [llength $high] == 0} {
    error "$group_name needs a tie-low and a tie-high cell"
  }
  set room_low [expr {[llength $low] * $fanout - [llength $pins_low]}]
  set pins_low [concat $pins_low [lrange $pins_data 0 $room_low-1]]
  set pins_high [concat $pins_high [lrange $pins_data $room_low end]]
  if {[llength $pins_low] > [llength $low] * $fanout || [llength $pins_high] > [llength $high] * $fanout} {
    error "$group_name has more inputs than its ties may drive"
  }
  foreach iterm $pins_low position [lsearch -all $pins_low *] {
    $iterm connect [lindex $low [expr {$position / $fanout}]]
  }
  foreach iterm $pins_high position [lsearch -all $pins_high *] {
    $iterm connect [lindex $high [expr {$position / $fanout}]]
  }
}
foreach entry $spares {
  foreach member [lindex $entry 1] {
    set inst [lindex $member 1]
    if {![regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }
}
global_connect
detailed_placement
check_placement

set cells [expr {[llength $spares] * [llength $kinds]}]
puts [format "spares: %d groups, %d cells, %.0f um2" [llength $spares] $cells $spare_area]

source $::env(FLOW_DIR)/save_stage.tcl
