source $::env(FLOW_DIR)/open_stage.tcl
read_sdc $::env(SDC_FILE)

# GLOBAL PLACEMENT
# Starts from the first placement, now with the scan chains and their enable
# tree in the netlist.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set options [list -density $::env(PLACE_DENSITY) -skip_initial_place]
if {$::env(GPL_TIMING_DRIVEN)} {
  lappend options -timing_driven
}
if {$::env(GPL_ROUTABILITY_DRIVEN)} {
  lappend options -routability_driven
} else {
  lappend options -skip_routability
}
global_placement {*}$options

# LEGALISATION
# Timing-driven placement adds buffers after its last spreading step, some of
# them inside the keep-out, where no row lies; legalising moves them out.
detailed_placement
check_placement

source $::env(FLOW_DIR)/save_stage.tcl
