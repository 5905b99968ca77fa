set ::clock_tree_built 1
source $::env(FLOW_DIR)/open_scenes.tcl
read_spef $::env(ECO_SPEF)

# The worst setup paths of the functional mode at the slow corner, one an
# endpoint. Each input pin along a path is written with the path's slack and
# endpoint, in path order from the start.
set paths [find_timing_paths -path_delay max -scenes func_slow -group_path_count $::env(SLOW_PATH_COUNT) \
  -endpoint_path_count 1 -sort_by_slack]
if {[llength $paths] == 0} {
  error "no setup path in func_slow"
}
set out [open $::env(SLOW_PATH_OUT).new w]
set count 0
foreach path $paths {
  set slack [get_property $path slack]
  set endpoint [get_full_name [get_property $path endpoint]]
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "input" || [get_cells -quiet -of_objects $pin] eq ""} {
      continue
    }
    puts $out [format "%s %.3f %s" [get_full_name $pin] $slack $endpoint]
    incr count
  }
}
close $out
if {$count == 0} {
  error "no cell input pin on the [llength $paths] worst setup paths"
}
file rename -force $::env(SLOW_PATH_OUT).new $::env(SLOW_PATH_OUT)
puts "slow path: $count pins on the [llength $paths] worst setup paths, worst slack [format %.3f [get_property [lindex $paths 0] slack]] ns"
