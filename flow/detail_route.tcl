set ::clock_tree_built 1
source $::env(FLOW_DIR)/open_scenes.tcl
source $::env(FLOW_DIR)/repair_setup.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
read_guides [file rootname $::env(INPUT_DB)].guide
set report_dir [file dirname $::env(OUTPUT_DB)]/reports
file mkdir $report_dir

# FILL
# Plain fill cells only: decap cells break Metal1 spacing (M1.b) in the kit's
# deck. They go in before routing, which then routes around them.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# DETAILED ROUTE
detailed_route -output_drc $report_dir/route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

# ANTENNAS
# The router cures antennas as it ends. What it leaves gets diodes and
# bridges and a second, incremental route, with the fill taken out to make
# room for the diodes.
if {[check_antennas -report_file $report_dir/antenna.rpt] > 0} {
  remove_fillers
  repair_antennas $::env(ANTENNA_DIODE) -ratio_margin $::env(ANTENNA_MARGIN)
  detailed_placement
  filler_placement $::env(FILL_CELLS)
  global_connect
  detailed_route -output_drc $report_dir/route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
  if {[check_antennas -report_file $report_dir/antenna.rpt] > 0} {
    error "antenna violations are left after the repair"
  }
}

# OUTPUTS
# Written before extraction, which drops the router's patches
source $::env(FLOW_DIR)/save_stage.tcl
write_verilog -remove_cells $::env(FILL_CELLS) [file rootname $::env(OUTPUT_DB)].v

# ROUTED TIMING
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
write_spef [file rootname $::env(OUTPUT_DB)].spef
read_spef [file rootname $::env(OUTPUT_DB)].spef
foreach scene {func_slow func_fast shift_slow shift_fast} {
  report_checks -scene $scene -path_delay max -group_path_count 5 -format end > $report_dir/routed_setup_$scene.rpt
  report_checks -scene $scene -path_delay min -group_path_count 5 -format end > $report_dir/routed_hold_$scene.rpt
}
report_scenes
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

# The stage fails once its outputs are written if the router left violations
if {[file size $report_dir/route_drc.rpt] > 0} {
  error "the router left violations, listed in $report_dir/route_drc.rpt"
}
