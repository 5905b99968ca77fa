set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
if {$::env(LAYOUT_HOOK) ne ""} {
  source $::env(LAYOUT_HOOK)
}

