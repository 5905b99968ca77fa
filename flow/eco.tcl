set ::clock_tree_built 1
source $::env(FLOW_DIR)/open_scenes.tcl
source $::env(FLOW_DIR)/repair_setup.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set report_dir [file dirname $::env(OUTPUT_DB)]/reports
file mkdir $report_dir
set report [open $report_dir/eco.rpt w]

# ROUTED TIMING
# The parasitics that the detailed route extracted
read_spef [file rootname $::env(INPUT_DB)].spef

proc violations {} {
  set setup 0
  set hold 0
  foreach scene {func_slow func_fast shift_slow shift_fast} {
    set setup [expr {min($setup, [worst_slack -scene $scene -max] - $::env(ECO_SETUP_MARGIN))}]
    set hold [expr {min($hold, [worst_slack -scene $scene -min] - $::env(ECO_HOLD_MARGIN))}]
  }
  return [list $setup $hold [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
    [sta::max_fanout_violation_count]]
}

proc report_state {report label} {
  foreach scene {func_slow func_fast shift_slow shift_fast} {
    puts $report [format "%-7s %-10s worst setup %7.3f ns, worst hold %7.3f ns" $label $scene \
      [worst_slack -scene $scene -max] [worst_slack -scene $scene -min]]
  }
  puts $report [format "%-7s slew %d, capacitance %d, fanout %d violations" $label \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
}

report_state $report before
lassign [violations] setup_short hold_short slews caps fanouts
puts $report [format "margins: setup %.3f ns, hold %.3f ns" $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN)]

# CELLS AS ROUTED
# Each cell's master and place, to find what the repair added, resized or moved
proc cell_states {block} {
  set states [dict create]
  foreach inst [$block getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $states
}

if {$setup_short >= 0 && $hold_short >= 0 && $slews + $caps + $fanouts == 0} {
  puts $report "eco: nothing to fix, the routed database is kept as it is"
  close $report
  puts [read [open $report_dir/eco.rpt]]
  source $::env(FLOW_DIR)/save_stage.tcl
  write_verilog -remove_cells $::env(FILL_CELLS) [file rootname $::env(OUTPUT_DB)].v
  file copy -force [file rootname $::env(INPUT_DB)].spef [file rootname $::env(OUTPUT_DB)].spef
  exit
}

# REPAIR
# Fill comes out so that new and resized cells find room. Only cells that the
# repair adds or changes may move in legalisation: the others are locked.
remove_fillers
set before [cell_states $block]
global_route -start_incremental
if {$slews + $caps + $fanouts > 0} {
  repair_design
}
if {$setup_short < 0} {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
}
if {$hold_short < 0} {
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
}

set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# TOUCHED NETS
# Every net on a cell that is new, resized or moved loses its wires and is
# routed again.
set changed 0
set added 0
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set state [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $before $name]} {
    incr added
  } elseif {[dict get $before $name] ne $state} {
    incr changed
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
set removed [expr {[dict size $before] + $added - [llength [$block getInsts]]}]
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
puts $report [format "eco: %d cells added, %d resized or moved, %d removed, %d nets routed again" \
  $added $changed $removed [dict size $touched]]

# FILL AND DETAILED ROUTE
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
detailed_route -output_drc $report_dir/eco_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

# ANTENNAS
if {[check_antennas -report_file $report_dir/eco_antenna.rpt] > 0} {
  remove_fillers
  repair_antennas $::env(ANTENNA_DIODE) -ratio_margin $::env(ANTENNA_MARGIN)
  detailed_placement
  filler_placement $::env(FILL_CELLS)
  global_connect
  detailed_route -output_drc $report_dir/eco_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
  if {[check_antennas -report_file $report_dir/eco_antenna.rpt] > 0} {
    error "antenna violations are left after the repair"
  }
}

# OUTPUTS
source $::env(FLOW_DIR)/save_stage.tcl
write_verilog -remove_cells $::env(FILL_CELLS) [file rootname $::env(OUTPUT_DB)].v

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
write_spef [file rootname $::env(OUTPUT_DB)].spef
read_spef [file rootname $::env(OUTPUT_DB)].spef
report_state $report after
close $report
puts [read [open $report_dir/eco.rpt]]

if {[file size $report_dir/eco_drc.rpt] > 0} {
  error "the router left violations, listed in $report_dir/eco_drc.rpt"
}
