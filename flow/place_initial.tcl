source $::env(FLOW_DIR)/open_stage.tcl
read_sdc $::env(SDC_FILE)

# FIRST PLACEMENT
# Wire length only: it gives the scan stitch its flop locations.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_placement -density $::env(PLACE_DENSITY) -skip_routability

# PINS NOT YET FIXED
# Placed again on their edges, now by the cells that they serve
if {$::env(PIN_POSITIONS) eq ""} {
  source $::env(FLOW_DIR)/pin_edges.tcl
  constrain_pin_edges $block
  place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V) {*}[macro_pin_exclusions $block]
}

source $::env(FLOW_DIR)/save_stage.tcl
