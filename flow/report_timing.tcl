source $::env(FLOW_DIR)/open_stage.tcl
set check_sdc_files [list $::env(SDC_FILE)]
source $::env(CONSTRAINT_CHECK)

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement
set report_dir $::env(REPORT_DIR)

# SETUP AT THE SLOW CORNER
set worst {}
foreach clock [get_clocks *] {
  set name [get_name $clock]
  set paths [find_timing_paths -path_delay max -path_group $name]
  if {[llength $paths]} {
    dict set worst $name [get_property [lindex $paths 0] slack]
  }
}
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 \
  > $report_dir/timing.rpt
report_checks -path_delay max -group_path_count 100 -format end > $report_dir/endpoints.rpt
report_tns > $report_dir/tns.rpt

# UTILISATION
# Our measure counts the core less the keep-out and its halo, the one area
# that is blocked outright. Cells and macros count at their LEF size.
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
foreach blockage [$block getBlockages] {
  if {[$blockage getInstance] eq "NULL" && [$blockage getMaxDensity] == 0} {
    set box [$blockage getBBox]
    set x_min [expr {max([$box xMin], [$core xMin])}]
    set y_min [expr {max([$box yMin], [$core yMin])}]
    set x_max [expr {min([$box xMax], [$core xMax])}]
    set y_max [expr {min([$box yMax], [$core yMax])}]
    set core_area [expr {$core_area - double($x_max - $x_min) * ($y_max - $y_min)}]
  }
}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set placed [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

set summary [open $report_dir/summary.txt w]
foreach {name slack} $worst {
  puts $summary [format "worst setup slack %-8s %7.3f ns" $name $slack]
}
puts $summary [format "cells %.0f um2, macros %.0f um2, usable core %.0f um2" \
  [expr {$cell_area / $dbu / $dbu}] [expr {$macro_area / $dbu / $dbu}] [expr {$core_area / $dbu / $dbu}]]
puts $summary [format "placed utilisation %.1f %%" $placed]
close $summary
puts [read [open $report_dir/summary.txt]]
