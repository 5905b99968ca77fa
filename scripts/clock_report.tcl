# LAYOUT
# One corner a session, as sign-off times them. Routed layouts are extracted,
# others are estimated from the placement. The timer sees an extraction only
# once it is read back as SPEF.
set corner $::env(CLOCK_REPORT_CORNER)
set libraries [dict get [dict create slow $::env(SLOW_LIB_FILES) fast $::env(FAST_LIB_FILES)] $corner]
foreach lib $libraries {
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
# Flip-flops of the loop-engine cluster (CLUSTER_PATTERN), each SRAM, and the other flip-flops.
# Clock gates are left out: they sit ahead of their own registers on purpose.
set failures {}
set rows {}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set groups {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set inst_name [get_full_name [get_cells -of_objects $pin]]
    set inst [$block findInst $inst_name]
    set master [$inst getMaster]
    if {[string match $::env(CLOCK_GATE_CELLS) [$master getName]]} {
      continue
    }
    if {[$master isBlock]} {
      set group $inst_name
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

# REPORT
set report [open $::env(CLOCK_REPORT_OUT) w]
puts $report "Clock latency at the $corner corner, $parasitics, in ns"
puts $report ""
puts $report [format "%-9s %-28s %6s %7s %7s %7s %7s" clock cluster sinks min mean max skew]
foreach row $rows {
  puts $report [format "%-9s %-28s %6d %7.3f %7.3f %7.3f %7.3f" {*}$row]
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
