set ::clock_tree_built 1
source $::env(FLOW_DIR)/open_scenes.tcl
source $::env(FLOW_DIR)/repair_setup.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set report_dir [file dirname $::env(OUTPUT_DB)]/reports
file mkdir $report_dir
set report [open $report_dir/metal_eco.rpt w]

proc report_line {text} {
  puts $::report $text
  puts $text
}

proc report_timing_state {label} {
  foreach scene {func_slow func_fast shift_slow shift_fast} {
    report_line [format "%-5s %-10s worst setup %7.3f ns, worst hold %7.3f ns" $label $scene \
      [worst_slack -scene $scene -max] [worst_slack -scene $scene -min]]
  }
}

# BASE TIMING
read_spef $::env(ECO_BASE_SPEF)
report_line "base: $::env(INPUT_DB)"
report_timing_state base

# EDIT LIST
# Every line is checked before the database is touched, and all faults are
# reported together. Only spare cells take connect and disconnect. A pin of
# any other cell changes only through rewire, so that every change to the
# base logic is written out as such.
proc is_spare {name} {
  return [regexp {^spare_[0-9]+_[a-z0-9_]+_[0-9]+$} $name]
}

set edits {}
set faults {}
set created {}
set shape [dict create net 2 connect 4 disconnect 3 rewire 4]
set edit_file [open $::env(ECO_EDITS)]
set number 0
foreach line [split [read $edit_file] "\n"] {
  incr number
  set words [regexp -all -inline {\S+} [regsub {#.*$} $line ""]]
  if {[llength $words] == 0} {
    continue
  }
  set where "$::env(ECO_EDITS):$number"
  set keyword [lindex $words 0]
  if {$keyword in {move place add insert remove delete size resize swap}} {
    lappend faults "$where: '$keyword' would add, remove, move or resize a cell, which a metal-only change never does"
    continue
  }
  if {![dict exists $shape $keyword]} {
    lappend faults "$where: unknown edit '$keyword'"
    continue
  }
  if {[llength $words] != [dict get $shape $keyword]} {
    lappend faults "$where: '$keyword' takes [expr {[dict get $shape $keyword] - 1}] names"
    continue
  }

  if {$keyword eq "net"} {
    set net_name [lindex $words 1]
    if {[$block findNet $net_name] ne "NULL" || $net_name in $created} {
      lappend faults "$where: net $net_name exists already"
    } else {
      lappend created $net_name
      lappend edits [list net $net_name]
    }
    continue
  }

  lassign $words keyword inst_name pin_name net_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    lappend faults "$where: no instance $inst_name"
    continue
  }
  if {$keyword eq "rewire" && [is_spare $inst_name]} {
    lappend faults "$where: $inst_name is a spare cell, which takes connect or disconnect"
    continue
  }
  if {$keyword ne "rewire" && ![is_spare $inst_name]} {
    lappend faults "$where: $inst_name is a base cell, whose pins change only by rewire"
    continue
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    lappend faults "$where: $inst_name ([[$inst getMaster] getName]) has no pin $pin_name"
    continue
  }
  if {[$iterm getSigType] in {POWER GROUND}} {
    lappend faults "$where: $inst_name/$pin_name is a supply pin"
    continue
  }
  if {$keyword eq "disconnect"} {
    if {[$iterm getNet] eq "NULL"} {
      lappend faults "$where: $inst_name/$pin_name is open already"
    } else {
      lappend edits [list disconnect $iterm]
    }
    continue
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL" && $net_name ni $created} {
    lappend faults "$where: no net $net_name"
    continue
  }
  if {$net ne "NULL" && ([$net isSpecial] || [$net getSigType] in {POWER GROUND})} {
    lappend faults "$where: $net_name is a supply net"
    continue
  }
  lappend edits [list connect $iterm $net_name]
}
close $edit_file
if {[llength $faults] > 0} {
  foreach fault $faults {
    report_line "edit fault: $fault"
  }
  close $report
  error "the edit list has [llength $faults] faults"
}
if {[llength $edits] == 0} {
  close $report
  error "the edit list $::env(ECO_EDITS) holds no edit"
}
report_line "edit list: $::env(ECO_EDITS), [llength $edits] edits"

# Slack at each edited endpoint, scene by scene: every base-cell pin that is
# rewired, before and after, and the data and reset pins of the spare
# flip-flops that come into use, after
set scenes {func_slow func_fast shift_slow shift_fast}

proc pin_slack {name} {
  set pin [get_pins $name]
  set text ""
  foreach scene $::scenes {
    set setup -
    set hold -
    set paths [find_timing_paths -through $pin -path_delay max -scenes $scene]
    if {[llength $paths] > 0} {
      set setup [format %.3f [get_property [lindex $paths 0] slack]]
    }
    set paths [find_timing_paths -through $pin -path_delay min -scenes $scene]
    if {[llength $paths] > 0} {
      set hold [format %.3f [get_property [lindex $paths 0] slack]]
    }
    append text [format " %7s %7s" $setup $hold]
  }
  return $text
}

report_line [format "%-5s %-60s %s" "" "slack (ns), setup and hold" [join [lmap scene $scenes {format "%15s" $scene}] ""]]
set rewired {}
set spare_endpoints {}
foreach edit $edits {
  lassign $edit keyword target
  if {$keyword ne "connect"} {
    continue
  }
  set inst [$target getInst]
  set name [$inst getName]/[[$target getMTerm] getName]
  if {![is_spare [$inst getName]]} {
    lappend rewired $name
    report_line [format "%-5s %-60s%s" base $name [pin_slack $name]]
  } elseif {[[$inst getMaster] isSequential] && [$target isInputSignal]} {
    lappend spare_endpoints $name
  }
}

# EDITS
# The spares and their tie nets are dont_touch, which also bars a change of
# their connections. That mark is lifted for the edits and set again after
# them, so that no later repair resizes a spare that has come into use.
set held {}
foreach edit $edits {
  lassign $edit keyword target net_name
  if {$keyword eq "net"} {
    continue
  }
  set objects [list [$target getInst] [$target getNet] [$block findNet $net_name]]
  foreach object $objects {
    if {$object ne "NULL" && $object ne "" && [$object isDoNotTouch] && $object ni $held} {
      lappend held $object
      $object setDoNotTouch 0
    }
  }
}

# The incremental route is opened first, so that it sees every connection
# that changes.
global_route -start_incremental
set touched [dict create]

proc pin_label {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

foreach edit $edits {
  lassign $edit keyword target net_name
  switch $keyword {
    net {
      dict set touched $target [odb::dbNet_create $block $target]
      report_line "net created: $target"
    }
    disconnect {
      set old [$target getNet]
      dict set touched [$old getName] $old
      $target disconnect
      report_line "pin reconnected: [pin_label $target]: [$old getName] -> open"
    }
    connect {
      set old [$target getNet]
      set old_name open
      if {$old ne "NULL"} {
        set old_name [$old getName]
        dict set touched $old_name $old
        $target disconnect
      }
      set net [$block findNet $net_name]
      dict set touched $net_name $net
      $target connect $net
      report_line "pin reconnected: [pin_label $target]: $old_name -> $net_name"
    }
  }
}

foreach object $held {
  $object setDoNotTouch 1
}

# Each touched net that has a load keeps exactly one driver, and a new net
# needs both.
set net_faults {}
dict for {name net} $touched {
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {($loads > 0 && $drivers != 1) || $drivers > 1 || ($name in $created && ($drivers == 0 || $loads == 0))} {
    lappend net_faults "$name has $drivers drivers and $loads loads"
  }
}
if {[llength $net_faults] > 0} {
  foreach fault $net_faults {
    report_line "net fault: $fault"
  }
  close $report
  error "the edits leave [llength $net_faults] nets badly driven"
}

# REROUTE
# Only the touched nets lose their wires. The router keeps the other wires
# but may shift a neighbour to make room, which the comparison with the base
# counts. Its own options in ECO_ROUTE_TOOL_OPTIONS keep its antenna cures to
# metal, since a diode or a repeater would be a new cell.
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
report_line "nets routed again: [dict size $touched] ([join [lsort [dict keys $touched]] {, }])"

detailed_route -output_drc $report_dir/eco_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1 {*}$::env(ECO_ROUTE_TOOL_OPTIONS)
set antennas [check_antennas -report_file $report_dir/eco_antenna.rpt]

# OUTPUTS
# Written before extraction, which drops the router's patches
source $::env(FLOW_DIR)/save_stage.tcl
write_verilog -remove_cells $::env(FILL_CELLS) [file rootname $::env(OUTPUT_DB)].v

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
write_spef [file rootname $::env(OUTPUT_DB)].spef
read_spef [file rootname $::env(OUTPUT_DB)].spef
report_timing_state eco
foreach name [concat $rewired $spare_endpoints] {
  report_line [format "%-5s %-60s%s" eco $name [pin_slack $name]]
}

# ROUTER VERDICT
# An empty report is a clean route. Any other report must list its
# violations, one heading each.
set drc [open $report_dir/eco_drc.rpt]
set drc_text [read $drc]
close $drc
set violations [regexp -all -line {^violation type:} $drc_text]
if {$violations == 0 && [string trim $drc_text] ne ""} {
  close $report
  error "$report_dir/eco_drc.rpt lists no violation in a form that is known"
}
report_line "router violations: $violations, antenna violations: $antennas"
close $report
if {$violations > 0 || $antennas > 0} {
  error "the reroute left $violations router and $antennas antenna violations"
}
