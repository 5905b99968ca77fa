source $::env(FLOW_DIR)/open_scenes.tcl
source $::env(FLOW_DIR)/repair_setup.tcl
estimate_parasitics -placement

proc register_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
    if {![[$inst getMaster] isBlock]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc mean_latency {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# SRAM CLOCK PINS
# The macros stay off the tree while it is built, so that it balances the
# registers alone. They are hung on the tree afterwards, ahead of the registers.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm $::env(SRAM_CLOCK_PIN)]
    lappend sram_clock_pins $iterm
    $iterm disconnect
  }
}

# SPARE CLOCK PINS
# The spare flip-flops stay off the tree while it is built, as the macros do,
# so that no leaf is built for spares alone. They join register leaves after
# the SRAM clocks.
set spare_clock_net [[$block findBTerm $::env(SPARE_CLOCK_PORT)] getNet]
set spare_clock_pins {}
foreach iterm [$spare_clock_net getITerms] {
  if {[regexp {^spare_[0-9]+_} [[$iterm getInst] getName]]} {
    lappend spare_clock_pins $iterm
  }
}
foreach iterm $spare_clock_pins {
  $iterm disconnect
}

# TREES
set tree_options [list -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -buf_list $::env(CTS_BUFFERS) \
  -root_buf $::env(CTS_ROOT_BUFFER) -sink_clustering_buffer $::env(CTS_SINK_BUFFER) -apply_ndr $::env(CTS_NDR)]
clock_tree_synthesis {*}$tree_options {*}$::env(TREE_TOOL_OPTIONS)

# A clock of a few registers may be left without a tree, which sign-off
# refuses: such a port net gets one buffer.
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set net [[$block findBTerm [get_full_name $source]] getNet]
    set direct 0
    foreach iterm [$net getITerms] {
      if {![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
        incr direct
      }
    }
    if {$direct} {
      insert_buffer -buffer_cell $::env(CTS_ROOT_BUFFER) -net [get_nets [$net getName]] \
        -buffer_name [get_name $clock]_root -net_name [get_name $clock]_root_net
      puts "[get_name $clock]: $direct sinks had no tree"
    }
  }
}

set ::clock_tree_built 1
read_modes
estimate_parasitics -placement

# BALANCE BETWEEN THE CLOCKS
# Both clocks come from one source and paths cross between them, so each
# tree is delayed at its root until its mean latency at the registers is
# within half a buffer of the latest one's.
set latencies {}
foreach clock [all_clocks] {
  dict set latencies [get_name $clock] [mean_latency [register_clock_pins [get_name $clock]]]
}
set latest [tcl::mathfunc::max {*}[dict values $latencies]]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set port_net [get_nets -of_objects [get_property $clock sources]]
  set added 0
  while {[dict get $latencies $name] < $latest - $::env(CLOCK_BALANCE_STEP) / 2 && $added < 20} {
    insert_buffer -buffer_cell $::env(CLOCK_BALANCE_BUFFER) -net $port_net \
      -buffer_name ${name}_balance -net_name ${name}_balance_net
    incr added
    estimate_parasitics -placement
    dict set latencies $name [mean_latency [register_clock_pins $name]]
  }
  puts [format "%s: mean latency %.3f ns after %d balance buffers" $name [dict get $latencies $name] $added]
}

# SRAM CLOCKS AHEAD OF THE REGISTERS
# Each macro gets its own buffer by its clock pin. The buffer is fed from the
# tree net, never behind a clock gate, that brings the pin closest to
# SRAM_CLOCK_ADVANCE ahead of the registers' mean latency, because a read
# takes most of the cycle while the write side has time to spare.
proc tree_nets {port_net} {
  set nets [list $port_net]
  set found {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    lappend found $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm X] getNet]
      }
    }
  }
  return $found
}

proc load_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

set core_target [expr {[dict get $latencies $::env(SRAM_CLOCK)] - $::env(SRAM_CLOCK_ADVANCE)}]
set port_net [$block findNet [get_full_name [get_nets -of_objects [get_property [get_clocks $::env(SRAM_CLOCK)] sources]]]]
set candidates [tree_nets $port_net]
set buffer_master [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]
set halo [expr {round(($::env(MACRO_PLACE_HALO) + 2) * $dbu)}]
foreach iterm $sram_clock_pins {
  set inst [$iterm getInst]
  set macro_box [$inst getBBox]
  set pin_box [$iterm getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {[$pin_box yMin] <= [$macro_box yMin] + $halo ? [$macro_box yMin] - $halo : [$macro_box yMax] + $halo}]
  set name [regsub -all {[^A-Za-z0-9_]} "[$inst getName]_clock" _]
  set buffer [odb::dbInst_create $block $buffer_master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm X] connect $net
  $iterm connect $net

  # The nearest tree nets with room for one more load are tried in turn, and
  # the next nearest while none brings the pin within SRAM_CLOCK_TOLERANCE of
  # the aim. One macro of layout g3 took a net 0.32 ns late from the nearest
  # 24 and lost that much of its read (record g22_grade_closure).
  set ranked {}
  foreach candidate $candidates {
    set driver [$candidate getFirstOutput]
    if {$driver eq "NULL" || [load_count $candidate] >= $::env(CTS_CLUSTER_SIZE)} {
      continue
    }
    set box [[$driver getInst] getBBox]
    lappend ranked [list [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}] $candidate]
  }
  set best {}
  set ranked [lsort -integer -index 0 $ranked]
  for {set first 0} {$first < [llength $ranked]} {incr first $::env(SRAM_CLOCK_TRIES)} {
    foreach choice [lrange $ranked $first [expr {$first + $::env(SRAM_CLOCK_TRIES) - 1}]] {
      set candidate [lindex $choice 1]
      [$buffer findITerm A] connect $candidate
      estimate_parasitics -placement
      set arrival [get_property [get_pins [$inst getName]/$::env(SRAM_CLOCK_PIN)] arrival_max_rise]
      set miss [expr {abs($arrival - $core_target)}]
      if {$best eq {} || $miss < [lindex $best 0]} {
        set best [list $miss $candidate $arrival]
      }
      [$buffer findITerm A] disconnect
    }
    if {$best ne {} && [lindex $best 0] <= $::env(SRAM_CLOCK_TOLERANCE)} {
      break
    }
  }
  if {$best eq {}} {
    error "no tree net can feed the clock of [$inst getName]"
  }
  [$buffer findITerm A] connect [lindex $best 1]
  puts [format "%-28s clock from %-24s at %.3f ns, aim %.3f ns" [$inst getName] \
    [[lindex $best 1] getName] [lindex $best 2] $core_target]
}

# SPARE FLIP-FLOPS ON REGISTER LEAVES
# Pairs of a spare clock pin and a leaf that clocks registers are taken
# nearest first, while the leaf has room within CTS_CLUSTER_SIZE and lies
# within SPARE_CLOCK_REACH of the pin. The spares left over share leaves of
# their own, each fed from the nearest net above the register leaves.
proc pin_point {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc nearest_pin {net x y} {
  set best {}
  foreach iterm [$net getITerms] {
    lassign [pin_point $iterm] pin_x pin_y
    set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
    if {$best eq {} || $distance < $best} {
      set best $distance
    }
  }
  return $best
}

proc is_register {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {[$iterm isInputSignal] && ![$master isBlock] && [$master isSequential]
    && ![string match $::env(CLOCK_GATE_CELLS) [$master getName]]}]
}

set register_leaves {}
set upper_nets {}
foreach net [tree_nets [[$block findBTerm $::env(SPARE_CLOCK_PORT)] getNet]] {
  set registers 0
  foreach iterm [$net getITerms] {
    incr registers [is_register $iterm]
  }
  if {$registers > 0} {
    lappend register_leaves $net
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      set parent [[[$driver getInst] findITerm A] getNet]
      if {$parent ni $upper_nets} {
        lappend upper_nets $parent
      }
    }
  }
}

set clock_reach [expr {round($::env(SPARE_CLOCK_REACH) * $dbu)}]
set pairs {}
foreach iterm $spare_clock_pins {
  lassign [pin_point $iterm] x y
  foreach net $register_leaves {
    set distance [nearest_pin $net $x $y]
    if {$distance <= $clock_reach} {
      lappend pairs [list $distance $iterm $net]
    }
  }
}
set on_leaves 0
set farthest 0
foreach pair [lsort -integer -index 0 $pairs] {
  lassign $pair distance iterm net
  if {[$iterm getNet] ne "NULL" || [load_count $net] >= $::env(CTS_CLUSTER_SIZE)} {
    continue
  }
  $iterm connect $net
  incr on_leaves
  set farthest $distance
}

# Shared leaves of the spares left over, up to CTS_CLUSTER_SIZE each. The
# spare with the most others within SPARE_CLOCK_REACH starts the next leaf and
# takes the nearest of them. A leaf that grew from spare to spare spanned
# 600 um, and its clock slew exceeded the limit.
set orphans [lmap iterm $spare_clock_pins {expr {[$iterm getNet] eq "NULL" ? $iterm : [continue]}}]
set sink_master [[ord::get_db] findMaster $::env(CTS_SINK_BUFFER)]
set spare_leaves {}
set deeper_leaves 0
while {[llength $orphans]} {
  set best {}
  foreach iterm $orphans {
    lassign [pin_point $iterm] x y
    set near {}
    foreach other $orphans {
      lassign [pin_point $other] other_x other_y
      set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
      if {$distance <= $clock_reach} {
        lappend near [list $distance $other]
      }
    }
    if {[llength $near] > [llength [lindex $best 1]]} {
      set best [list $iterm $near]
    }
  }
  set members [lmap pair [lrange [lsort -integer -index 0 [lindex $best 1]] 0 $::env(CTS_CLUSTER_SIZE)-1] {
    lindex $pair 1
  }]
  set sum_x 0
  set sum_y 0
  foreach iterm $members {
    lassign [pin_point $iterm] x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {$sum_x / [llength $members]}]
  set y [expr {$sum_y / [llength $members]}]

  set name clkbuf_spares_[llength $spare_leaves]
  set buffer [odb::dbInst_create $block $sink_master $name]
  set leaf [odb::dbNet_create $block clknet_spares_[llength $spare_leaves]]
  $leaf setSigType CLOCK
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm X] connect $leaf
  set parent {}
  foreach net $upper_nets {
    if {[load_count $net] >= $::env(CTS_CLUSTER_SIZE)} {
      continue
    }
    set distance [nearest_pin $net $x $y]
    if {$parent eq {} || $distance < [lindex $parent 0]} {
      set parent [list $distance $net]
    }
  }
  # Where every net of the level above is full, the leaf hangs on the nearest
  # register leaf with room, one buffer deeper than the registers
  if {$parent eq {}} {
    foreach net $register_leaves {
      if {[load_count $net] >= $::env(CTS_CLUSTER_SIZE)} {
        continue
      }
      set distance [nearest_pin $net $x $y]
      if {$parent eq {} || $distance < [lindex $parent 0]} {
        set parent [list $distance $net]
      }
    }
    if {$parent ne {}} {
      incr deeper_leaves
    }
  }
  if {$parent eq {}} {
    error "no net of the tree has room for the leaf $name"
  }
  [$buffer findITerm A] connect [lindex $parent 1]
  foreach iterm $members {
    $iterm connect $leaf
  }
  lappend spare_leaves $leaf
  set orphans [lmap iterm $orphans {expr {$iterm in $members ? [continue] : $iterm}}]
}
puts [format "spare clock pins: %d, %d on register leaves up to %.1f um away, %d on %d leaves of their own, %d of them below a register leaf" \
  [llength $spare_clock_pins] $on_leaves [expr {double($farthest) / $dbu}] \
  [expr {[llength $spare_clock_pins] - $on_leaves}] [llength $spare_leaves] $deeper_leaves]

detailed_placement
estimate_parasitics -placement
report_clock_skew

# TIMING REPAIR
# Setup and hold in both modes at both corners, with room kept on hold for
# the SRAM inputs, whose hold times are long at the fast corner. The reset and
# scan enable trees are held, since the repair would else size them down and
# string them into chains again, and scan_en is constant in either mode.
set held_cells [get_cells -quiet *_tree_*]
set held_nets [get_nets -quiet *_tree_*]
set_dont_touch $held_cells
set_dont_touch $held_nets
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
unset_dont_touch $held_cells
unset_dont_touch $held_nets
detailed_placement
check_placement
estimate_parasitics -placement

report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_tns
report_wns
report_scenes

source $::env(FLOW_DIR)/save_stage.tcl
