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

# REGISTER FILE PADDING
# The register file's read and write muxes put the most pins per area in the
# design, and global routing ran over at their centre at the frozen outline
# (run f1). Each of its cells keeps PADDING_SITES free on either side.
set padded {}
foreach inst [$block getInsts] {
  if {[regexp $::env(PADDING_PATTERN) [$inst getName]]} {
    lappend padded [$inst getName]
  }
}
set_placement_padding -instances [get_cells $padded] -left $::env(PADDING_SITES) -right $::env(PADDING_SITES)
puts "padding: [llength $padded] cells"
global_placement {*}$options

# LEGALISATION
# Timing-driven placement adds buffers after its last spreading step, some of
# them inside the keep-out, where no row lies; legalising moves them out.
detailed_placement
check_placement

source $::env(FLOW_DIR)/save_stage.tcl
