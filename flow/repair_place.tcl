source $::env(FLOW_DIR)/open_stage.tcl
read_sdc $::env(SDC_FILE)
source $::env(FLOW_DIR)/repair_setup.tcl
estimate_parasitics -placement

# REGIONS
# The loop-engine region has kept the cluster together through global
# placement. Left in place, it would keep every buffer that the trees and
# repairs add for its cells outside its edge, and their wires crowd that edge,
# so it is dissolved and the cells stay where they are. Partial blockages go
# as well, since they only guide global placement.
foreach group [$block getGroups] {
  set region [$group getRegion]
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
  if {$region ne "NULL"} {
    odb::dbRegion_destroy $region
  }
}
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

proc is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

proc centre {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Walks from each pin back through buffers to the first other driver, and
# returns the buffers on the way and the net that the driver feeds.
proc buffer_cone {pins} {
  set buffers {}
  set roots {}
  foreach iterm $pins {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
        dict set roots [$net getName] 1
        break
      }
      set inst [$driver getInst]
      if {[dict exists $buffers [$inst getName]]} {
        break
      }
      dict set buffers [$inst getName] 1
      set net [[$inst findITerm A] getNet]
    }
  }
  return [list [dict keys $buffers] [dict keys $roots]]
}

# Cuts the loads into groups of at most size by halving along the wider side,
# keeping the groups full: the first half takes whole groups.
proc split_groups {loads size} {
  set count [llength $loads]
  if {$count <= $size} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 0}]
  set ys [lmap load $loads {lindex $load 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $loads]
  set groups [expr {($count + $size - 1) / $size}]
  set first [expr {min($count, (($groups + 1) / 2) * $size)}]
  return [concat [split_groups [lrange $sorted 0 $first-1] $size] \
    [split_groups [lrange $sorted $first end] $size]]
}

# Builds the tree bottom up: each group of loads gets a buffer at its centre,
# and the buffers' inputs are the loads of the next level, until size loads or
# fewer are left for the root buffer.
proc build_tree {root_net size masters} {
  set block [ord::get_db_block]
  set root_name [$root_net getName]
  set loads {}
  foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [concat [centre $iterm] $iterm]
    }
  }
  set level 0
  while {[llength $loads] > $size} {
    set master [lindex $masters [expr {min($level, [llength $masters] - 1)}]]
    set next {}
    set group_index 0
    foreach group [split_groups $loads $size] {
      set name "${root_name}_tree_${level}_$group_index"
      regsub -all {[^A-Za-z0-9_]} $name _ name
      set buffer [odb::dbInst_create $block $master $name]
      set net [odb::dbNet_create $block ${name}_net]
      set x 0
      set y 0
      foreach load $group {
        set iterm [lindex $load 2]
        $iterm disconnect
        $iterm connect $net
        incr x [lindex $load 0]
        incr y [lindex $load 1]
      }
      set x [expr {$x / [llength $group]}]
      set y [expr {$y / [llength $group]}]
      [$buffer findITerm X] connect $net
      set input [$buffer findITerm A]
      $input connect $root_net
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend ::tree_buffers $name
      lappend next [list $x $y $input]
      incr group_index
    }
    puts [format "%s level %d: %d buffers" $root_name $level $group_index]
    set loads $next
    incr level
  }

  # A tree of two levels or more gets one more buffer of the top size at its
  # driver, which may be a small gate or a port far from the loads.
  if {$level < 2} {
    return
  }
  set driver [$root_net getFirstOutput]
  if {$driver ne "NULL"} {
    lassign [centre $driver] x y
  } else {
    set box [[lindex [$root_net getBTerms] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set name [regsub -all {[^A-Za-z0-9_]} "${root_name}_tree_root" _]
  set buffer [odb::dbInst_create $block [lindex $masters end] $name]
  set net [odb::dbNet_create $block ${name}_net]
  foreach load $loads {
    [lindex $load 2] disconnect
    [lindex $load 2] connect $net
  }
  [$buffer findITerm X] connect $net
  [$buffer findITerm A] connect $root_net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend ::tree_buffers $name
}

# RESET AND SCAN ENABLE TREES
# Timing-driven placement strings these nets into chains of small buffers with
# slow edges. They are stripped and rebuilt as trees of FANOUT_TREE_SIZE by
# location, with the same depth to every load. Nets that tie cells drive are
# left to the repair, which copies the ties.
set masters [lmap name $::env(FANOUT_TREE_BUFFERS) {[ord::get_db] findMaster $name}]
set tree_pins {}
foreach inst [$block getInsts] {
  foreach pin {RESET_B SCE} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend tree_pins $iterm
    }
  }
}
lassign [buffer_cone $tree_pins] old_buffers roots
puts "reset and scan enable: [llength $tree_pins] pins, [llength $old_buffers] buffers"
if {[llength $old_buffers] == 0} {
  error "no buffers found ahead of the reset and scan enable pins"
}
remove_buffers $old_buffers

lassign [buffer_cone $tree_pins] left roots
if {[llength $left]} {
  error "[llength $left] buffers are left ahead of the reset and scan enable pins"
}
set tree_buffers {}
foreach name $roots {
  set net [$block findNet $name]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  if {[llength [$net getITerms]] > $::env(FANOUT_TREE_SIZE) + 1} {
    build_tree $net $::env(FANOUT_TREE_SIZE) $masters
  }
}
puts "tree buffers: [llength $tree_buffers]"

# REGISTER FILE SELECT TREES
# Each registered select drives one gate of its mux in every bit, 32 loads.
# The repair in global placement strings them into chains of up to seven
# buffers, sg13g2_buf_1 among them, which take most of the slack of the
# integrator loop at the speed grade (record g21_grade_baseline). Each select
# net is stripped and rebuilt as a tree of SELECT_TREE_BUFFERS by location.
proc buffered_loads {net} {
  set buffers {}
  set loads {}
  set nets [list $net]
  while {[llength $nets]} {
    set next [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$next getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        lappend buffers [$inst getName]
        lappend nets [[$inst findITerm X] getNet]
      } else {
        lappend loads $iterm
      }
    }
  }
  return [list $buffers $loads]
}

set select_masters [lmap name $::env(SELECT_TREE_BUFFERS) {[ord::get_db] findMaster $name}]
set select_registers {}
foreach inst [$block getInsts] {
  if {[regexp $::env(SELECT_TREE_PATTERN) [string map {\\ {}} [$inst getName]]]} {
    lappend select_registers $inst
  }
}
set select_nets [lmap inst $select_registers {[$inst findITerm Q] getNet}]
if {[llength $select_nets] == 0} {
  error "no register matches SELECT_TREE_PATTERN $::env(SELECT_TREE_PATTERN)"
}
set select_buffers {}
foreach net $select_nets {
  lappend select_buffers {*}[lindex [buffered_loads $net] 0]
}
puts "register file selects: [llength $select_nets] nets, [llength $select_buffers] buffers"
# Removing a buffer can keep its output net in place of its input net, so
# each select's net is found again from its register.
if {[llength $select_buffers]} {
  remove_buffers $select_buffers
}
set select_nets [lmap inst $select_registers {[$inst findITerm Q] getNet}]
set before [llength $tree_buffers]
foreach net $select_nets {
  lassign [buffered_loads $net] left loads
  if {[llength $left]} {
    error "[llength $left] buffers are left behind [$net getName]"
  }
  if {[llength $loads] > $::env(FANOUT_TREE_SIZE)} {
    build_tree $net $::env(FANOUT_TREE_SIZE) $select_masters
  }
}
puts "select tree buffers: [expr {[llength $tree_buffers] - $before}]"
detailed_placement

# SRAM OUTPUTS
# A read register that stands far from its pin, such as one of the history
# memory, whose pins overlook the register file, leaves a long wire on A_DOUT
# beyond the pin's capacitance limit. Each output whose loads lie farther than
# SRAM_OUTPUT_REACH gets a buffer just outside the macro halo.
proc outside_pin {iterm halo} {
  set macro [[$iterm getInst] getBBox]
  set pin [$iterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  if {[$pin yMin] <= [$macro yMin]} {
    set y [expr {[$macro yMin] - $halo}]
  } elseif {[$pin yMax] >= [$macro yMax]} {
    set y [expr {[$macro yMax] + $halo}]
  } elseif {[$pin xMin] <= [$macro xMin]} {
    set x [expr {[$macro xMin] - $halo}]
  } else {
    set x [expr {[$macro xMax] + $halo}]
  }
  return [list $x $y]
}

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set halo [expr {round($::env(MACRO_PLACE_HALO) * $dbu) + $row_height}]
set reach [expr {round($::env(SRAM_OUTPUT_REACH) * $dbu)}]

# SRAM READ REGISTERS
# The history memory's pins face the loop-engine region, which kept its read
# registers out during global placement, and the code memory's registers
# gather west of it, next to their readers. Every read register of the
# memories that SRAM_READ_MACROS names, and each one farther than
# SRAM_OUTPUT_REACH from its pin of the others, is moved in front of the pin
# with the gates and buffers between them, now that the region is gone.
# Moving all of the other memories' registers crowded the code memory's west
# end in global routing (record e_read_registers).
proc read_cells {iterm depth} {
  set cells {}
  foreach load [[$iterm getNet] getITerms] {
    set inst [$load getInst]
    if {![$load isInputSignal] || [[$inst getMaster] isBlock]} {
      continue
    }
    lappend cells $inst
    if {[regexp {^sg13g2_s?df} [[$inst getMaster] getName]] || $depth >= 4} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend cells {*}[read_cells $output [expr {$depth + 1}]]
      }
    }
  }
  return $cells
}

set moved 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set all_cells [regexp $::env(SRAM_READ_MACROS) [$inst getName]]
  foreach iterm [$inst getITerms] {
    if {![string match $::env(SRAM_OUTPUT_PIN)* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set cells [read_cells $iterm 0]
    set pin_box [$iterm getBBox]
    set distance 0
    foreach cell $cells {
      if {[regexp {^sg13g2_s?df} [[$cell getMaster] getName]]} {
        lassign [$cell getLocation] x y
        set distance [expr {max($distance, abs($x - [$pin_box xMin]) + abs($y - [$pin_box yMin]))}]
      }
    }
    if {!$all_cells && $distance <= $reach} {
      continue
    }
    lassign [outside_pin $iterm $halo] x y
    foreach cell $cells {
      $cell setLocation $x $y
      incr moved
    }
  }
}
puts "SRAM read cells moved: $moved"
detailed_placement

set sram_buffers 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin_box [$iterm getBBox]
    set distance 0
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal]} {
        lassign [centre $load] x y
        set distance [expr {max($distance, abs($x - [$pin_box xMin]) + abs($y - [$pin_box yMin]))}]
      }
    }
    if {!$all_cells && $distance <= $reach} {
      continue
    }
    lassign [outside_pin $iterm $halo] x y
    set name [regsub -all {[^A-Za-z0-9_]} "[$inst getName]_[[$iterm getMTerm] getName]" _]
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    insert_buffer -buffer_cell $::env(SRAM_OUTPUT_BUFFER) -net [get_nets -of_objects $pin] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name $name -net_name ${name}_net
    incr sram_buffers
  }
}
puts "SRAM output buffers: $sram_buffers"
detailed_placement
estimate_parasitics -placement

# PORT BUFFERS
# Every switching port gets a buffer of its own between it and the logic.
# buffer_ports leaves out the clocks and the inputs under case analysis; of
# these, scan_en already has its tree's root buffer, and the others get one
# here. The buffers are kept through later repairs, which would else take out
# those that do not pay for timing.
buffer_ports -buffer_cell $::env(PORT_BUFFER)
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set port_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      lappend port_buffers $inst
    } else {
      set bare 1
    }
  }
  if {$bare} {
    set name [regsub -all {[^A-Za-z0-9_]} "port_[$bterm getName]" _]
    set buffer [insert_buffer -buffer_cell $::env(PORT_BUFFER) -net [get_nets [$net getName]] \
      -buffer_name $name -net_name ${name}_net]
    lappend port_buffers [$block findInst [get_full_name $buffer]]
  }
}
foreach inst $port_buffers {
  $inst setDoNotTouch 1
}
puts "port buffers: [llength $port_buffers]"
detailed_placement
estimate_parasitics -placement

# DESIGN RULES
# The trees keep their cells and wires through the repair, which would else
# trade their sharp edges for area. Their root nets are repaired. scan_en is
# held low in this mode, so its nets are repaired only with the case ports.
set tree_nets [lmap name $tree_buffers {string cat $name _net}]
set_dont_touch [get_cells $tree_buffers]
set_dont_touch [get_nets $tree_nets]
repair_design -case_ports
unset_dont_touch [get_cells $tree_buffers]
unset_dont_touch [get_nets $tree_nets]

# SRAM TIE CELLS
# The repair gives every constant pin of an SRAM a tie cell of its own (820 in
# layout b0). Ties whose only load is one pin of a macro are merged along its
# edge, up to SRAM_TIE_FANOUT pins within SRAM_TIE_SPAN, and later repairs
# leave them.
set tie_groups [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_tie* $master] || [string match spare_* [$inst getName]]} {
    continue
  }
  set net NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  if {$net eq "NULL"} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1 || [llength [$net getBTerms]] || ![[[[lindex $loads 0] getInst] getMaster] isBlock]} {
    continue
  }
  set pin [lindex $loads 0]
  set box [$pin getBBox]
  dict lappend tie_groups [list [[$pin getInst] getName] $master] \
    [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst $pin]
}
set span [expr {round($::env(SRAM_TIE_SPAN) * $dbu)}]
set ties_before 0
set ties_after 0
dict for {key pins} $tie_groups {
  set pins [lsort -integer -index 0 [lsort -integer -index 1 $pins]]
  set group {}
  foreach entry [concat $pins [list {}]] {
    if {[llength $group] && ($entry eq {} || [llength $group] == $::env(SRAM_TIE_FANOUT)
        || abs([lindex $entry 0] - [lindex $group 0 0]) + abs([lindex $entry 1] - [lindex $group 0 1]) > $span)} {
      set keep [lindex $group [expr {[llength $group] / 2}] 2]
      set keep_net [[lindex $group [expr {[llength $group] / 2}] 3] getNet]
      foreach member $group {
        lassign $member x y tie pin
        incr ties_before
        if {$tie eq $keep} {
          continue
        }
        set old_net [$pin getNet]
        $pin disconnect
        $pin connect $keep_net
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $old_net
      }
      $keep setDoNotTouch 1
      $keep_net setDoNotTouch 1
      incr ties_after
      set group {}
    }
    if {$entry ne {}} {
      lappend group $entry
    }
  }
}
puts "SRAM tie cells: $ties_before merged into $ties_after"
detailed_placement
check_placement
estimate_parasitics -placement

report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_group asynchronous -fields {slew cap fanout} -digits 3
report_tns
report_wns

source $::env(FLOW_DIR)/save_stage.tcl
