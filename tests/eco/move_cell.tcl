source $::env(FLOW_DIR)/open_stage.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Two sites to the right, wires left as they are
set inst [$block findInst $::env(MOVE_CELL)]
if {$inst eq "NULL"} {
  error "no instance $::env(MOVE_CELL)"
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
lassign [$inst getLocation] x y
$inst setLocation [expr {$x + 2 * $site_width}] $y
puts "moved $::env(MOVE_CELL) from ($x $y) by [expr {2 * $site_width}] database units"
source $::env(FLOW_DIR)/save_stage.tcl

# The router's count of what the move broke, without routing
set report_dir [file dirname $::env(OUTPUT_DB)]/reports
file mkdir $report_dir
drt::check_drc -output_file $report_dir/eco_drc.rpt
