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
if {$::env(CTS_CLUSTER_DIAMETER) ne ""} {
  lappend tree_options -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER)
}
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

proc is_spare {iterm} {
  return [regexp {^spare_[0-9]+_} [[$iterm getInst] getName]]
}

# Spares are left out, so that a leaf's reach is that of its own pins
proc nearest_pin {net x y} {
  set best {}
  foreach iterm [$net getITerms] {
    if {[is_spare $iterm]} {
      continue
    }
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
    && ![string match $::env(CLOCK_GATE_CELLS) [$master getName]] && ![is_spare $iterm]}]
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
set spare_reach [dict create]
foreach iterm $spare_clock_pins {
  lassign [pin_point $iterm] x y
  foreach net $register_leaves {
    set distance [nearest_pin $net $x $y]
    if {$distance <= $clock_reach} {
      lappend pairs [list $distance $iterm $net]
    }
  }
}
foreach pair [lsort -integer -index 0 $pairs] {
  dict lappend spare_reach [lindex $pair 1] [lindex $pair 2]
}
set on_leaves 0
foreach pair [lsort -integer -index 0 $pairs] {
  lassign $pair distance iterm net
  if {[$iterm getNet] ne "NULL" || [load_count $net] >= $::env(CTS_CLUSTER_SIZE)} {
    continue
  }
  $iterm connect $net
  incr on_leaves
}

# MOVES THAT MAKE ROOM
# A spare left over with only full register leaves in reach still gets one
# when a chain of moves frees a place: a spare of that leaf moves to another
# leaf in its reach, or a register moves to a leaf within SPARE_CLOCK_REACH
# whose registers are clocked within SPARE_MOVE_LATENCY of it. Chains of
# spares alone are tried first. A chain is undone when the timer finds a
# register on its leaves shifted by more than SPARE_MOVE_LATENCY.
set register_pins [dict create]
foreach clock [all_clocks] {
  foreach pin [register_clock_pins [get_name $clock]] {
    dict set register_pins [$block findInst [get_full_name [get_cells -of_objects $pin]]] $pin
  }
}

proc leaf_registers {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[is_register $iterm] && [dict exists $::register_pins [$iterm getInst]]} {
      lappend pins [dict get $::register_pins [$iterm getInst]]
    }
  }
  return $pins
}

proc register_targets {iterm net} {
  if {[dict exists $::move_targets $iterm]} {
    return [dict get $::move_targets $iterm]
  }
  set arrival [get_property [dict get $::register_pins [$iterm getInst]] arrival_max_rise]
  lassign [pin_point $iterm] x y
  set targets {}
  foreach target $::register_leaves {
    set pins [leaf_registers $target]
    if {$target eq $net || ![llength $pins] || [nearest_pin $target $x $y] > $::clock_reach} {
      continue
    }
    if {abs([mean_latency $pins] - $arrival) <= $::env(SPARE_MOVE_LATENCY)} {
      lappend targets $target
    }
  }
  dict set ::move_targets $iterm $targets
  return $targets
}

# A breadth-first search from the spare's leaves to the nearest leaf with
# room. The chain lists the moves from that leaf back to the spare's.
proc find_chain {spare with_registers} {
  set came [dict create]
  set queue {}
  foreach net [dict get $::spare_reach $spare] {
    dict set came $net {}
    lappend queue $net
  }
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[load_count $net] < $::env(CTS_CLUSTER_SIZE)} {
      set chain {}
      while {[dict get $came $net] ne {}} {
        lassign [dict get $came $net] from iterm
        lappend chain [list $iterm $from $net]
        set net $from
      }
      return [list $net $chain]
    }
    foreach iterm [$net getITerms] {
      if {[dict exists $::spare_reach $iterm]} {
        set targets [dict get $::spare_reach $iterm]
      } elseif {$with_registers && [is_register $iterm] && $iterm ni $::moved
                && [dict exists $::register_pins [$iterm getInst]]} {
        set targets [register_targets $iterm $net]
      } else {
        continue
      }
      foreach target $targets {
        if {![dict exists $came $target] && "$iterm $target" ni $::refused} {
          dict set came $target [list $net $iterm]
          lappend queue $target
        }
      }
    }
  }
  return {}
}

# A register that leaves may have been the pin that kept a spare of its leaf
# within reach
proc spares_in_reach {nets} {
  foreach net $nets {
    foreach iterm [$net getITerms] {
      lassign [pin_point $iterm] x y
      if {[is_spare $iterm] && [nearest_pin $net $x $y] > $::clock_reach} {
        return 0
      }
    }
  }
  return 1
}

proc move_pin {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

set move_targets [dict create]
set moved {}
set refused {}
set shifted [dict create]
set largest_shift 0.0
set leftover [lmap iterm $spare_clock_pins {
  expr {[$iterm getNet] eq "NULL" && [dict exists $spare_reach $iterm] ? $iterm : [continue]}
}]
if {[llength $leftover]} {
  estimate_parasitics -placement
}
foreach spare $leftover {
  foreach with_registers {0 1} {
    while {[set found [find_chain $spare $with_registers]] ne {}} {
      lassign $found start chain
      set registers [lmap move $chain {expr {[is_register [lindex $move 0]] ? $move : [continue]}}]
      set before [dict create]
      foreach move $registers {
        foreach net [lrange $move 1 2] {
          foreach pin [leaf_registers $net] {
            dict set before $pin [get_property $pin arrival_max_rise]
          }
        }
      }
      foreach move $chain {
        move_pin [lindex $move 0] [lindex $move 2]
      }
      $spare connect $start
      foreach move $chain {
        puts [format "%s on %s: %s moved to %s" [[$spare getInst] getName] [$start getName] \
          [[[lindex $move 0] getInst] getName] [[lindex $move 2] getName]]
      }
      if {![llength $registers]} {
        break
      }
      estimate_parasitics -placement
      set shift 0.0
      dict for {pin arrival} $before {
        set shift [expr {max($shift, abs([get_property $pin arrival_max_rise] - $arrival))}]
      }
      set reach_kept [spares_in_reach [concat [list $start] [lmap move $registers {lindex $move 1}]]]
      if {$shift <= $::env(SPARE_MOVE_LATENCY) && $reach_kept} {
        foreach move $registers {
          lappend moved [lindex $move 0]
        }
        puts [format "%s on %s: registers shifted up to %.3f ns" [[$spare getInst] getName] [$start getName] $shift]
        set largest_shift [expr {max($largest_shift, $shift)}]
        break
      }
      puts [format "%s on %s: undone, registers shifted up to %.3f ns%s" [[$spare getInst] getName] [$start getName] \
        $shift [expr {$reach_kept ? "" : ", a spare out of reach"}]]
      $spare disconnect
      foreach move [lreverse $chain] {
        move_pin [lindex $move 0] [lindex $move 1]
      }
      foreach move $registers {
        lappend refused "[lindex $move 0] [lindex $move 2]"
      }
      if {$shift > $::env(SPARE_MOVE_LATENCY) && (![dict exists $shifted $spare] || $shift < [dict get $shifted $spare])} {
        dict set shifted $spare $shift
      }
      estimate_parasitics -placement
    }
    if {[$spare getNet] ne "NULL"} {
      incr on_leaves
      break
    }
  }
}
set farthest 0
foreach iterm $spare_clock_pins {
  if {[$iterm getNet] ne "NULL"} {
    lassign [pin_point $iterm] x y
    set farthest [expr {max($farthest, [nearest_pin [$iterm getNet] $x $y])}]
  }
}

# Shared leaves of the spares left over, up to CTS_CLUSTER_SIZE each. The
# spare with the most others within SPARE_CLOCK_REACH starts the next leaf and
# takes the nearest of them. A leaf that grew from spare to spare spanned
# 600 um, and its clock slew exceeded the limit.
set orphans [lmap iterm $spare_clock_pins {expr {[$iterm getNet] eq "NULL" ? $iterm : [continue]}}]
set reasons [dict create]
foreach iterm $orphans {
  if {![dict exists $spare_reach $iterm]} {
    lassign [pin_point $iterm] x y
    set nearest [tcl::mathfunc::min {*}[lmap net $register_leaves {nearest_pin $net $x $y}]]
    set reason [format "no register leaf within %g um (nearest %.1f um)" $::env(SPARE_CLOCK_REACH) \
      [expr {double($nearest) / $dbu}]]
  } else {
    set reason [format "every register leaf within %g um is full (%d)" $::env(SPARE_CLOCK_REACH) \
      [llength [dict get $spare_reach $iterm]]]
    if {[dict exists $shifted $iterm]} {
      append reason [format ", and the moves that free a place shift a register by %.3f ns or more" \
        [dict get $shifted $iterm]]
    } else {
      append reason [format ", and no move within reach and %g ns frees a place" $::env(SPARE_MOVE_LATENCY)]
    }
  }
  dict set reasons $iterm $reason
}
set sink_master [[ord::get_db] findMaster $::env(CTS_SINK_BUFFER)]
set spare_leaves {}
set leaf_lines {}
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
  set place [expr {[lindex $parent 1] in $register_leaves ? "below the register leaf" : "fed from"}]
  set line [format "%s %s %s:" [$leaf getName] $place [[lindex $parent 1] getName]]
  foreach iterm $members {
    append line " [[$iterm getInst] getName] [dict get $reasons $iterm];"
  }
  lappend leaf_lines [string trimright $line ";"]
  set orphans [lmap iterm $orphans {expr {$iterm in $members ? [continue] : $iterm}}]
}
puts [format "spare clock pins: %d, %d on register leaves up to %.1f um away, %d on %d leaves of their own, %d of them below a register leaf" \
  [llength $spare_clock_pins] $on_leaves [expr {double($farthest) / $dbu}] \
  [expr {[llength $spare_clock_pins] - $on_leaves}] [llength $spare_leaves] $deeper_leaves]
puts [format "spare moves: %d registers moved to other leaves, largest latency change %.3f ns" \
  [llength $moved] $largest_shift]

# One line for each leaf of spares alone, with why each of its spares found
# no register leaf
set report_dir [file dirname $::env(OUTPUT_DB)]/reports
file mkdir $report_dir
set report [open $report_dir/spare_leaves.rpt w]
foreach line $leaf_lines {
  puts $report $line
  puts "spare leaf: $line"
}
close $report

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
