set ::clock_tree_built 1
source $::env(FLOW_DIR)/open_scenes.tcl
source $::env(FLOW_DIR)/repair_setup.tcl
set report_dir [file dirname $::env(OUTPUT_DB)]/reports
file mkdir $report_dir

# LAYERS
# Signals take Metal2 to Metal5; Metal1 carries the rails and the cell pins.
# The capacities are cut where the rails, the straps and the pin access leave
# fewer tracks than the grid counts.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# GLOBAL ROUTE
# Overflow is reported rather than stopping the run, so that the map can be
# read; the gate at the end judges it.
global_route -congestion_report_file $report_dir/congestion.rpt -congestion_iterations $::env(ROUTE_ITERATIONS) -allow_congestion -verbose
estimate_parasitics -global_routing
report_tns
report_scenes

# TIMING REPAIR ON GLOBAL ROUTES
set held_cells [get_cells -quiet *_tree_*]
set held_nets [get_nets -quiet *_tree_*]
set_dont_touch $held_cells
set_dont_touch $held_nets
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
# OVERFLOW
# The router keeps a congestion marker for each gcell edge that a route leaves
# over its adjusted capacity, and writes them to the congestion report. A
# route without overflow stores none, but may write the last route's markers
# to its report again, so the markers are cleared before each route and the
# report is read only where the route stored some. The report gives each
# edge's overflow in tracks, as the router counts it. The layers of a
# direction have the same track pitch, so an edge is full only where its use
# also passes the capacity over the mean share that the adjustments of its
# direction leave.
set ::kept {}
foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
  set direction [string totitle [string tolower [[$tech findLayer $layer] getDirection]]]
  dict lappend ::kept $direction [expr {1.0 - $adjustment}]
}

proc clear_route_markers {file} {
  set category [[ord::get_db_block] findMarkerCategory "Global route"]
  if {$category ne "NULL"} {
    odb::dbMarkerCategory_destroy $category
  }
  file delete -force $file
}

proc route_overflow {file} {
  set category [[ord::get_db_block] findMarkerCategory "Global route"]
  set markers [expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}]
  if {$markers == 0} {
    return {0 0}
  }
  set soft 0
  set full 0
  set edges 0
  set congestion [open $file]
  foreach line [split [read $congestion] "\n"] {
    if {[regexp {^violation type: (\w+) congestion} $line -> direction]} {
      set shares [dict get $::kept $direction]
      set share [expr {[tcl::mathop::+ {*}$shares] / [llength $shares]}]
    } elseif {[regexp {capacity:(\d+) usage:(\d+) congestion:(\d+)} $line -> capacity usage over]} {
      # The router's own overflow of the edge: its capacity and usage can
      # count other tracks, so their difference may even be negative
      incr soft $over
      incr edges
      if {$usage > floor($capacity / $share)} {
        incr full
      }
    } elseif {[regexp {capacity|usage|congestion:} $line]} {
      error "congestion report $file: unread line '$line'"
    }
  }
  close $congestion
  if {$edges != $markers} {
    error "congestion report $file lists $edges edges for $markers markers of the route"
  }
  return [list $soft $full]
}

clear_route_markers $report_dir/congestion_repaired.rpt
global_route -end_incremental -congestion_report_file $report_dir/congestion_repaired.rpt -congestion_iterations $::env(ROUTE_ITERATIONS) -allow_congestion
set overflow [route_overflow $report_dir/congestion_repaired.rpt]
puts "global route after repair: overflow of [lindex $overflow 0] tracks"

# FURTHER ROUTES
# The incremental update reroutes only the nets that the repair touched, and
# its rounds end with overflow next to the new buffers. Further routes of the
# repaired netlist run the congestion rounds again, while they lower the
# overflow, up to REROUTE_ROUNDS times.
for {set round 1} {$round <= $::env(REROUTE_ROUNDS) && [lindex $overflow 0] > 0} {incr round} {
  file rename -force $report_dir/congestion_repaired.rpt $report_dir/congestion_round[expr {$round - 1}].rpt
  clear_route_markers $report_dir/congestion_repaired.rpt
  global_route -congestion_report_file $report_dir/congestion_repaired.rpt -congestion_iterations $::env(ROUTE_ITERATIONS) -allow_congestion
  set before [lindex $overflow 0]
  set overflow [route_overflow $report_dir/congestion_repaired.rpt]
  puts "global route, further round $round: overflow of [lindex $overflow 0] tracks"
  if {[lindex $overflow 0] >= $before} {
    break
  }
}
unset_dont_touch $held_cells
unset_dont_touch $held_nets
check_placement
estimate_parasitics -global_routing

# REPORTS
report_checks -path_delay max -group_path_count 5 -format end > $report_dir/global_route_setup.rpt
report_checks -path_delay min -group_path_count 5 -format end > $report_dir/global_route_hold.rpt
report_checks -path_delay max -fields {slew cap fanout} -digits 3 >> $report_dir/global_route_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_tns
report_scenes
write_guides [file rootname $::env(OUTPUT_DB)].guide
source $::env(FLOW_DIR)/save_stage.tcl

# ROUTING GATE
# Detailed routing starts only where no gcell edge is over its adjusted
# capacity and setup and hold are within ROUTE_SLACK_LIMIT of met.
lassign $overflow soft full
set setup [worst_slack -max]
set hold [worst_slack -min]
puts [format "global route: overflow of %d tracks over the adjusted capacity, %d full gcell edges, worst setup %.3f ns, worst hold %.3f ns" \
  $soft $full $setup $hold]
if {$soft > 0 || $full > 0 || $setup < -$::env(ROUTE_SLACK_LIMIT) || $hold < -$::env(ROUTE_SLACK_LIMIT)} {
  file rename -force $::env(OUTPUT_DB) [file rootname $::env(OUTPUT_DB)].failed.odb
  error "global route is not ready for detailed routing"
}
