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

  # The nearest tree nets with room for one more load are tried in turn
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
  foreach choice [lrange [lsort -integer -index 0 $ranked] 0 $::env(SRAM_CLOCK_TRIES)-1] {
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
  if {$best eq {}} {
    error "no tree net can feed the clock of [$inst getName]"
  }
  [$buffer findITerm A] connect [lindex $best 1]
  puts [format "%-28s clock from %-24s at %.3f ns, aim %.3f ns" [$inst getName] \
    [[lindex $best 1] getName] [lindex $best 2] $core_target]
}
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
