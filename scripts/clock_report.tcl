# LAYOUT
# One corner a session, as sign-off times them. Routed layouts are extracted,
# others are estimated from the placement. The timer sees an extraction only
# once it is read back as SPEF.
set corner $::env(CLOCK_REPORT_CORNER)
set corner_libraries [dict create slow $::env(SLOW_LIB_FILES) fast $::env(FAST_LIB_FILES) typical $::env(TYPICAL_LIB_FILES)]
if {![dict exists $corner_libraries $corner]} {
  puts "CLOCK REPORT FAIL: no corner $corner (slow, fast or typical)"
  exit 1
}
foreach lib [dict get $corner_libraries $corner] {
  read_liberty $lib
}
read_db $::env(CLOCK_REPORT_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
  write_spef [file rootname $::env(CLOCK_REPORT_OUT)].spef
  read_spef [file rootname $::env(CLOCK_REPORT_OUT)].spef
  set parasitics extracted
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# SINKS BY CLUSTER
# Flip-flops of the loop-engine cluster (CLUSTER_PATTERN), each SRAM, the spare
# flip-flops and the other flip-flops. Clock gates are left out: they sit
# ahead of their own registers on purpose, and so do the SRAMs, which the
# group of registers leaves out with the spares.
set failures {}
set rows {}
set worst_slew [dict create]
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set groups {}
  dict set worst_slew $clock_name 0.0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set inst_name [get_full_name [get_cells -of_objects $pin]]
    set inst [$block findInst $inst_name]
    set master [$inst getMaster]
    if {[string match $::env(CLOCK_GATE_CELLS) [$master getName]]} {
      continue
    }
    if {[$master isBlock]} {
      set group $inst_name
    } elseif {[regexp {^spare_[0-9]+_} $inst_name]} {
      set group "spare flip-flops"
    } elseif {[regexp $::env(CLUSTER_PATTERN) $inst_name]} {
      set group "loop-engine cluster"
    } else {
      set group "other registers"
    }

    # A sink straight on the clock port has no tree
    set driver [[[$inst findITerm [get_property $pin name]] getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      lappend failures "$clock_name: $inst_name is clocked straight from the port"
    }
    dict lappend groups $group [get_property $pin arrival_max_rise]
    dict lappend groups all [get_property $pin arrival_max_rise]
    if {![$master isBlock] && $group ne "spare flip-flops"} {
      dict lappend groups registers [get_property $pin arrival_max_rise]
    }
    if {![$master isBlock]} {
      dict set worst_slew $clock_name [expr {max([dict get $worst_slew $clock_name], [get_property $pin slew_max])}]
    }
  }
  if {![dict exists $groups all]} {
    lappend failures "$clock_name: no register is clocked"
    continue
  }
  foreach group [lsort [dict keys $groups]] {
    set latencies [dict get $groups $group]
    set low [tcl::mathfunc::min {*}$latencies]
    set high [tcl::mathfunc::max {*}$latencies]
    set mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$latencies]] / [llength $latencies]}]
    lappend rows [list $clock_name $group [llength $latencies] $low $mean $high [expr {$high - $low}]]
  }
}

# TREE CELLS AND LEAVES
# Each clock's tree is walked from its port through buffers, inverters and
# clock gates. A leaf is a buffer or inverter that clocks a flip-flop. Cells
# below a clock gate are the gated part of the tree, the gates themselves
# and the cells above them the free part.
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

set tree_rows {}
set parts [dict create]
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set buffers 0
  set gates 0
  set leaves 0
  set leaf_flops 0
  set largest_leaf 0
  set flops 0
  set nets {}
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      lappend nets [list [$bterm getNet] free NULL]
    }
  }
  set seen {}
  while {[llength $nets]} {
    lassign [lindex $nets 0] net part driver
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set net_flops 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        continue
      }
      if {[string match $::env(CLOCK_GATE_CELLS) [$master getName]]} {
        incr gates
        dict lappend parts $clock_name [list $inst free]
        set gated [output_net $inst]
        if {$gated ne "NULL"} {
          lappend nets [list $gated gated $inst]
        }
      } elseif {[$master isSequential]} {
        incr flops
        incr net_flops
      } elseif {[regexp {^sg13g2_(buf|inv|clkbuf|clkinv)} [$master getName]]} {
        incr buffers
        dict lappend parts $clock_name [list $inst $part]
        set next [output_net $inst]
        if {$next ne "NULL"} {
          lappend nets [list $next $part $inst]
        }
      }
    }
    if {$net_flops && $driver ne "NULL" && [regexp {^sg13g2_(buf|inv|clkbuf|clkinv)} [[$driver getMaster] getName]]} {
      incr leaves
      incr leaf_flops $net_flops
      set largest_leaf [expr {max($largest_leaf, $net_flops)}]
    }
  }
  if {!$leaves} {
    lappend failures "$clock_name: the tree has no leaf buffer"
    continue
  }
  lappend tree_rows [list $clock_name $buffers $gates $leaves $flops \
    [expr {double($leaf_flops) / $leaves}] $largest_leaf [expr {[dict get $worst_slew $clock_name] * 1e3}]]
}

# POWER AT THE TYPICAL CORNER
# The tree's pins above the clock gates toggle twice in each period of their
# clock. Below a gate they toggle in the share of cycles that the gate is
# open on the workload (CLOCK_GATE_DUTY), and once more with every gate open.
# Other nets keep the timer's default activity, which only the gates' enable
# pins see.
proc tree_power {clock_name} {
  set cells [lmap entry [dict get $::parts $clock_name] {get_cells [[lindex $entry 0] getName]}]
  report_power -instances $cells -format json -digits 9 > $::power_file
  set handle [open $::power_file]
  set text [read $handle]
  close $handle
  set watts [dict create]
  foreach {all name total} [regexp -all -inline {"name": "([^"]+)",[^\}]*"total": ([-0-9.e+]+)} $text] {
    dict set watts [string map {\\ {}} $name] $total
  }
  set sums [dict create free 0.0 gated 0.0]
  foreach entry [dict get $::parts $clock_name] cell $cells {
    set name [string map {\\ {}} [get_full_name $cell]]
    if {![dict exists $watts $name]} {
      lappend ::failures "$clock_name: no power for $name in $::power_file"
      continue
    }
    dict set sums [lindex $entry 1] [expr {[dict get $sums [lindex $entry 1]] + [dict get $watts $name] * 1e3}]
  }
  return $sums
}

set power_rows {}
if {$corner eq "typical"} {
  set duties [dict create]
  set handle [open $::env(CLOCK_GATE_DUTY)]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+([0-9.]+)$} $line all gate duty] || $duty > 1} {
      lappend failures "unparsed line in $::env(CLOCK_GATE_DUTY): $line"
      continue
    }
    dict set duties $gate $duty
  }
  close $handle

  set power_file [file rootname $::env(CLOCK_REPORT_OUT)].power.json
  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    if {![dict exists $parts $clock_name]} {
      continue
    }
    set gate_pins {}
    foreach entry [dict get $parts $clock_name] {
      set inst [lindex $entry 0]
      set cell [get_cells [$inst getName]]
      if {[get_property $cell liberty_cell] in {"" NULL}} {
        lappend failures "$clock_name: [get_full_name $cell] ([[$inst getMaster] getName]) has no Liberty cell for its power"
      }
      if {[string match $::env(CLOCK_GATE_CELLS) [[$inst getMaster] getName]]} {
        set gate [string map {\\ {}} [get_full_name $cell]]
        if {![dict exists $duties $gate]} {
          lappend failures "$clock_name: no workload duty for the clock gate $gate in $::env(CLOCK_GATE_DUTY)"
          continue
        }
        lappend gate_pins [get_pins [get_full_name $cell]/GCLK] [dict get $duties $gate]
      }
    }
    foreach {pin duty} $gate_pins {
      set_power_activity -pins $pin -activity 2 -duty 0.5 -clock $clock_name
    }
    set open [tree_power $clock_name]
    foreach {pin duty} $gate_pins {
      set_power_activity -pins $pin -activity [expr {2 * $duty}] -duty [expr {$duty / 2}] -clock $clock_name
    }
    set workload [tree_power $clock_name]
    set free [dict get $workload free]
    set gated [dict get $workload gated]
    lappend power_rows [list $clock_name [get_property $clock period] $free $gated [expr {$free + $gated}] \
      [dict get $open gated]]
  }
}

# REPORT
set report [open $::env(CLOCK_REPORT_OUT) w]
puts $report "Clock latency at the $corner corner, $parasitics, in ns"
puts $report ""
puts $report [format "%-9s %-28s %6s %7s %7s %7s %7s" clock cluster sinks min mean max skew]
foreach row $rows {
  puts $report [format "%-9s %-28s %6d %7.3f %7.3f %7.3f %7.3f" {*}$row]
}
puts $report ""
puts $report "Clock tree cells, from each port through buffers, inverters and clock gates, and the"
puts $report "worst slew at a flip-flop's clock pin in ps"
puts $report ""
puts $report [format "%-9s %8s %6s %7s %6s %10s %8s %6s" clock buffers gates leaves flops "per leaf" largest slew]
foreach row $tree_rows {
  puts $report [format "%-9s %8d %6d %7d %6d %10.2f %8d %6.1f" {*}$row]
}
if {[llength $power_rows]} {
  puts $report ""
  puts $report "Clock tree power at the typical corner, $parasitics, in mW: gated branches at their"
  puts $report "gates' workload duty ([file tail $::env(CLOCK_GATE_DUTY)]), and with every gate open"
  puts $report ""
  puts $report [format "%-9s %10s %8s %8s %8s %12s" clock "period ns" free gated total "gated open"]
  foreach row $power_rows {
    puts $report [format "%-9s %10.3f %8.3f %8.3f %8.3f %12.3f" {*}$row]
  }
  set sums [lmap column {2 3 4 5} {::tcl::mathop::+ 0.0 {*}[lmap row $power_rows {lindex $row $column}]}]
  puts $report [format "%-9s %10s %8.3f %8.3f %8.3f %12.3f" all "" {*}$sums]
}
close $report
puts [read [open $::env(CLOCK_REPORT_OUT)]]

if {[llength $failures]} {
  foreach failure [lrange $failures 0 19] {
    puts "CLOCK REPORT: $failure"
  }
  puts "CLOCK REPORT FAIL: [llength $failures] problems"
  exit 1
}
