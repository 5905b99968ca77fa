source $::env(FLOW_DIR)/open_stage.tcl

proc clock_root {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      error "clock net [$net getName] has no driver"
    }
    set inputs {}
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        dict set inputs [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    if {[dict exists $inputs CLK]} {
      set net [dict get $inputs CLK]
    } elseif {[dict size $inputs] == 1} {
      set net [lindex [dict values $inputs] 0]
    } else {
      error "cannot trace the clock through [[$driver getInst] getName]"
    }
  }
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Serpentine order: bands of the given height, west to east and back, with
# an even number of bands so that a chain ends on the west side.
proc snake {insts bands} {
  set ys [lmap inst $insts {lindex [location $inst] 1}]
  set low [tcl::mathfunc::min {*}$ys]
  set high [expr {[tcl::mathfunc::max {*}$ys] + 1}]
  set keyed {}
  foreach inst $insts {
    lassign [location $inst] x y
    set band [expr {int(double($y - $low) / ($high - $low) * $bands)}]
    lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $inst]
  }
  return [lmap entry [lsort -index 0 -integer [lsort -index 1 -integer $keyed]] {lindex $entry 2}]
}

proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# FLOPS BY CLOCK
set chains $::env(SCAN_CHAINS)
set core_flops {}
set clock_flops {}
set roots {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {![dict exists $roots $clock_net]} {
    dict set roots $clock_net [clock_root $clock_net]
  }
  set root [dict get $roots $clock_net]
  if {$root eq $::env(SCAN_CLOCK_CHAIN)} {
    lappend clock_flops $inst
  } elseif {$root eq "clk"} {
    lappend core_flops $inst
  } else {
    error "[$inst getName] is clocked from $root"
  }
}
puts "scan flops: [llength $core_flops] on clk, [llength $clock_flops] on $::env(SCAN_CLOCK_CHAIN)"

# CHAIN ORDER
# Core flops are cut into horizontal bands of equal count. The band that
# lies lowest goes to the chain whose scan_in pin lies lowest, and so on.
set core_chains [expr {$chains - 1}]
set by_height [lsort -integer -index 0 [lmap inst $core_flops {list [lindex [location $inst] 1] $inst}]]
set pin_heights {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set pin [$block findBTerm "scan_in\[$chain\]"]
  lappend pin_heights [list [lindex [$pin getFirstPinLocation] 2] $chain]
}
set pin_order [lmap entry [lsort -integer -index 0 $pin_heights] {lindex $entry 1}]

set order {}
set count [llength $by_height]
for {set band 0} {$band < $core_chains} {incr band} {
  set first [expr {$band * $count / $core_chains}]
  set last [expr {($band + 1) * $count / $core_chains - 1}]
  set members [lmap entry [lrange $by_height $first $last] {lindex $entry 1}]
  dict set order [lindex $pin_order $band] [snake $members 6]
}
dict set order [expr {$chains - 1}] [snake $clock_flops 4]

# A chain must not end on a synchroniser's first stage, whose capture is
# not timed as a crossing: such a flop moves one place up its chain.
set first_stage {^u_rst_(core|axi)[./]stage1}
for {set chain 0} {$chain < $chains} {incr chain} {
  set members [dict get $order $chain]
  if {[regexp $first_stage [[lindex $members end] getName]]} {
    set members [lreplace $members end-1 end [lindex $members end] [lindex $members end-1]]
    dict set order $chain $members
  }
}

# STITCH
for {set chain 0} {$chain < $chains} {incr chain} {
  set previous [net_of [$block findBTerm "scan_in\[$chain\]"] "scan_in\[$chain\]"]
  foreach inst [dict get $order $chain] {
    [$inst findITerm SCD] connect $previous
    set previous [net_of [$inst findITerm Q] "[$inst getName]_q"]
  }

  # The output port gets its own buffer; the constant that drove it goes.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$port getNet]
  if {$old_net ne "NULL"} {
    $port disconnect
    if {[llength [$old_net getITerms]] == 1 && [llength [$old_net getBTerms]] == 0} {
      set driver [[lindex [$old_net getITerms] 0] getInst]
      odb::dbNet_destroy $old_net
      if {[llength [$driver getITerms]] == 2} {
        odb::dbInst_destroy $driver
      }
    }
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SCAN_BUFFER)] "scan_out_buffer_$chain"]
  set out_net [odb::dbNet_create $block "scan_out_$chain"]
  $port connect $out_net
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $previous
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $out_net
    }
  }
  lassign [location [lindex [dict get $order $chain] end]] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "chain $chain: [llength [dict get $order $chain]] flops, last [[lindex [dict get $order $chain] end] getName]"
}

# SCAN ENABLE TREE
# Groups of SCAN_FANOUT loads in serpentine order get a buffer at their
# centre, level by level, until the port drives SCAN_FANOUT or fewer.
set scan_en [[$block findBTerm scan_en] getNet]
set loads [$scan_en getITerms]
set buffer_master [[ord::get_db] findMaster $::env(SCAN_BUFFER)]
set level 0
while {[llength $loads] > $::env(SCAN_FANOUT)} {
  set by_inst {}
  foreach iterm $loads {
    dict set by_inst [$iterm getInst] $iterm
  }
  set ordered [lmap inst [snake [dict keys $by_inst] [expr {max(2, 2 * int(sqrt([llength $loads]) / 4))}]] {dict get $by_inst $inst}]
  set next {}
  set group 0
  for {set first 0} {$first < [llength $ordered]} {incr first $::env(SCAN_FANOUT)} {
    set members [lrange $ordered $first [expr {$first + $::env(SCAN_FANOUT) - 1}]]
    set buffer [odb::dbInst_create $block $buffer_master "scan_en_buffer_${level}_$group"]
    set net [odb::dbNet_create $block "scan_en_${level}_$group"]
    set xs 0
    set ys 0
    foreach iterm $members {
      $iterm disconnect
      $iterm connect $net
      lassign [location [$iterm getInst]] x y
      incr xs $x
      incr ys $y
    }
    foreach iterm [$buffer getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $net
      } elseif {[$iterm isInputSignal]} {
        $iterm connect $scan_en
        lappend next $iterm
      }
    }
    $buffer setLocation [expr {$xs / [llength $members]}] [expr {$ys / [llength $members]}]
    $buffer setPlacementStatus PLACED
    incr group
  }
  puts "scan enable level $level: $group buffers"
  set loads $next
  incr level
}

source $::env(FLOW_DIR)/save_stage.tcl
