source $::env(FLOW_DIR)/open_stage.tcl
read_sdc $::env(SDC_FILE)

# FIRST PLACEMENT
# Wire length only: it gives the scan stitch its flop locations.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_placement -density $::env(PLACE_DENSITY) -skip_routability

source $::env(FLOW_DIR)/save_stage.tcl
