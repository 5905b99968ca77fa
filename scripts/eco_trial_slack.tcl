source $::env(FLOW_DIR)/open_scenes.tcl
read_spef $::env(BASE_SPEF)

# Worst setup and hold slack over the four scenes at every input pin of the
# cells that TRIAL_CELLS names. A pin that no constrained path passes is left
# out.
set cells [get_cells $::env(TRIAL_CELLS)]
if {[llength $cells] == 0} {
  error "no cell matches $::env(TRIAL_CELLS)"
}
set out [open $::env(SLACK_OUT).new w]
set count 0
foreach pin [get_pins -of_objects $cells -filter "direction == input"] {
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  if {![string is double -strict $setup] || ![string is double -strict $hold]
      || abs($setup) > 1e6 || abs($hold) > 1e6} {
    continue
  }
  puts $out [format "%s %.3f %.3f" [get_full_name $pin] $setup $hold]
  incr count
}
close $out
if {$count == 0} {
  error "no timed input pin on the [llength $cells] cells of $::env(TRIAL_CELLS)"
}
file rename -force $::env(SLACK_OUT).new $::env(SLACK_OUT)
puts "trial slack: $count pins of [llength $cells] cells"
