proc stop {message} {
  puts "SLACK COMPARE FAIL: $message"
  exit 1
}

set facts $::env(SLACK_FACTS)
set spef $::env(SLACK_SPEF)
set count $::env(SLACK_COUNT)
if {![string is integer -strict $count] || $count < 1} {
  stop "no count of endpoints in '$count'"
}
foreach {file what} [list $facts "sign-off timing facts" $spef SPEF $::env(INPUT_DB) database] {
  if {![file isfile $file]} {
    stop "no $what at $file"
  }
}

# SIGN-OFF ENDPOINTS
# Every slack line is read, so that a cut or unknown line stops the report
# rather than dropping an endpoint. The fourth field tells a port from a pin.
set checks {max {setup recovery "output setup"} min {hold removal "output hold"}}
set tally {}
dict for {side names} $checks {
  foreach check $names {
    dict set tally "$side $check" 0
  }
}
set setup {}
set period ""
set ended 0
set number 0
set stream [open $facts]
while {[gets $stream line] >= 0} {
  incr number
  set fields [split $line \t]
  switch -- [lindex $fields 0] {
    slack {
      lassign $fields kind side check port slack endpoint startpoint
      if {[llength $fields] != 7 || ![dict exists $checks $side] || $check ni [dict get $checks $side]
          || $port ni {0 1} || ![string is double -strict $slack] || $endpoint eq ""} {
        stop "unread slack line $number of $facts: $line"
      }
      dict incr tally "$side $check"
      if {$side eq "max" && $check eq "setup"} {
        if {[dict exists $setup $endpoint]} {
          stop "$endpoint has two setup lines in $facts"
        }
        dict set setup $endpoint [list $slack $port]
      }
    }
    clock {
      if {[lindex $fields 1] eq "core_clk"} {
        set period [lindex $fields 2]
        if {![string is double -strict $period]} {
          stop "unread clock line $number of $facts: $line"
        }
      }
    }
    end {
      set ended 1
    }
  }
}
close $stream
if {!$ended} {
  stop "$facts has no end line, so it was cut short"
}
if {$period eq ""} {
  stop "$facts gives no period of core_clk"
}
if {[dict size $setup] < $count} {
  stop "$facts has [dict size $setup] setup endpoints, fewer than $count"
}

set ranked [lsort -real -index 1 [lmap {endpoint fact} $setup {list $endpoint [lindex $fact 0]}]]
set worst [lrange $ranked 0 $count-1]

# FLOW TIMING
# The layout is opened as the flow's ECO stage opens it, with the flow's
# libraries and constraints and the SPEF of its own extraction. The core
# period is the sign-off run's.
set ::env(CORE_PERIOD) [expr {double($period)}]
set ::clock_tree_built 1
source $::env(FLOW_DIR)/open_scenes.tcl
source $::env(FLOW_DIR)/repair_setup.tcl
read_spef $spef

set flow_period [get_property [get_clocks core_clk] period]
if {abs($flow_period - $period) > 1e-4} {
  stop "core_clk has a period of $flow_period ns in the flow's timing and $period ns in sign-off's"
}

# Unread inputs and unloaded outputs have no parasitics. Any other net
# without them would be timed on its pins alone.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set bare {}
foreach line [split $annotation \n] {
  if {![string match " *" $line]} {
    continue
  }
  set name [string trim $line]
  set object [expr {[string first / $name] >= 0 ? [get_pins -quiet $name] : [get_ports -quiet $name]}]
  set net [get_nets -quiet -of_objects $object]
  if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend bare $name
  }
}
if {[llength $bare]} {
  stop "[llength $bare] loaded nets have no parasitics in $spef, such as [lrange $bare 0 2]"
}

# SLACK ON EACH ENDPOINT
# The flow's worst late path into the same pin, which must end in a setup
# check as sign-off's does
set rows {}
set missing {}
foreach entry $worst {
  lassign $entry endpoint signoff_slack
  set port [lindex [dict get $setup $endpoint] 1]
  set object [expr {$port ? [get_ports -quiet $endpoint] : [get_pins -quiet $endpoint]}]
  if {[llength $object] != 1} {
    lappend missing $endpoint
    continue
  }
  set paths [find_timing_paths -to $object -path_delay max -scenes func_slow -group_path_count 1 \
    -endpoint_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    stop "no late path into $endpoint in the flow's timing"
  }
  set path [lindex $paths 0]
  if {[$path check_role] ne "setup"} {
    stop "the flow's worst late path into $endpoint ends in a [$path check_role] check"
  }
  set flow_slack [get_property $path slack]
  lappend rows [list $endpoint $signoff_slack $flow_slack [expr {$flow_slack - $signoff_slack}]]
}
if {[llength $missing]} {
  stop "the layout has no endpoint [lindex $missing 0] ([llength $missing] of $count missing)"
}

# REPORT
set width [tcl::mathfunc::max {*}[lmap row $rows {string length [lindex $row 0]}]]
set cells [lindex $::env(SLOW_LIB_FILES) 0]
set lines [list \
  [format "Setup slack on sign-off's %d worst setup endpoints, func mode, slow corner, core_clk at %.3f ns" \
    $count $period] \
  "sign-off: $facts"]
foreach {side label} {max late min early} {
  set found [lmap check [dict get $checks $side] {string cat "$check [dict get $tally "$side $check"]"}]
  lappend lines "  $label checks: [join $found {, }]"
}
lappend lines "flow: $::env(INPUT_DB) with $spef, cells from $cells" "" \
  [format "%-${width}s %9s %9s %10s" endpoint sign-off flow difference]
set total 0.0
set largest [lindex $rows 0]
foreach row $rows {
  lassign $row endpoint signoff_slack flow_slack difference
  lappend lines [format "%-${width}s %9.3f %9.3f %+10.3f" $endpoint $signoff_slack $flow_slack $difference]
  set total [expr {$total + $difference}]
  if {abs($difference) > abs([lindex $largest 3])} {
    set largest $row
  }
}
lappend lines "" [format "summary: flow less sign-off, mean %+.3f ns, worst %+.3f ns at %s" \
  [expr {$total / [llength $rows]}] [lindex $largest 3] [lindex $largest 0]]

set report [open $::env(SLACK_REPORT) w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
