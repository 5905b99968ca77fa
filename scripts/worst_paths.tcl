# LAYOUT
# One mode at one corner a session, as sign-off times them, with the corner's
# libraries and the SPEF that sign-off extracted for that corner
set mode $::env(WORST_PATHS_MODE)
set corner $::env(WORST_PATHS_CORNER)
set spef $::env(WORST_PATHS_SPEF)
set count $::env(WORST_PATHS_COUNT)
set check [dict get {slow setup fast hold} $corner]
set delay [dict get {slow max fast min} $corner]

proc stop {message} {
  puts "WORST PATHS FAIL: $message"
  exit 1
}

if {![file isfile $spef]} {
  stop "no SPEF at $spef"
}
foreach lib [dict get [dict create slow $::env(SLOW_LIB_FILES) fast $::env(FAST_LIB_FILES)] $corner] {
  read_liberty $lib
}
read_db $::env(WORST_PATHS_DB)
read_spef $spef
set ::clock_tree_built 1
read_sdc [dict get [dict create func $::env(SDC_FILE) shift $::env(SHIFT_SDC_FILE)] $mode]
set block [ord::get_db_block]

# PARASITICS
# Unread inputs and unloaded outputs have no parasitics. Any other net without
# them would be timed on its pins alone, so the session stops there.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set bare {}
foreach line [split $annotation \n] {
  if {![string match " *" $line]} {
    continue
  }
  set name [string trim $line]
  set object [expr {[string first / $name] >= 0 ? [get_pins -quiet $name] : [get_ports -quiet $name]}]
  set net [get_nets -quiet -of_objects $object]
  if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend bare $name
  }
}
if {[llength $bare]} {
  stop "[llength $bare] loaded nets have no parasitics in $spef, such as [lrange $bare 0 2]"
}

proc ns {value} {
  format %7.3f $value
}

proc row {path} {
  format "%s  %s -> %s" [ns [get_property $path slack]] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
}

set lines [list "$mode mode, $corner corner, $check, parasitics from [file tail $spef]"]

# WORST PATHS BY CLOCK
foreach clock {core_clk axi_clk} {
  set paths [find_timing_paths -path_delay $delay -path_group $clock -group_path_count $count -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    stop "no $check path of $clock in the $mode mode"
  }
  lappend lines "" "$clock, the $count worst $check paths (slack in ns, start point -> end point)"
  foreach path $paths {
    lappend lines [row $path]
  }
}

# INTEGRATOR LOOP
# Register-file read, 32-bit add and write back in one cycle. The paths run
# from the register file's registers back into them through two XOR gates of
# the loop engine in turn, the adder's propagate and sum; synthesis spreads
# the ALU over the register file's instance names.
if {$mode eq "func" && $corner eq "slow"} {
  set loop_registers {}
  foreach cell [all_registers -cells] {
    if {[regexp $::env(LOOP_REGISTERS) [get_full_name $cell]]} {
      lappend loop_registers $cell
    }
  }
  set xors {}
  foreach cell [get_cells -quiet u_*] {
    if {[regexp $::env(LOOP_ENGINE) [get_full_name $cell]] && [regexp {xn?or} [get_property $cell ref_name]]} {
      lappend xors $cell
    }
  }
  if {[llength $loop_registers] == 0 || [llength $xors] == 0} {
    stop "no register-file registers or no XOR gates of the loop engine"
  }
  set paths [find_timing_paths -from $loop_registers -through $xors -through $xors -to $loop_registers \
    -path_delay max -group_path_count 1]
  if {[llength $paths] == 0} {
    stop "no integrator loop path from the register file through the adder back into it"
  }
  set path [lindex $paths 0]
  lappend lines "" "integrator loop, worst setup path of [llength $loop_registers] register-file registers" \
    [row $path] "   arrival  output pin (cell)"
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output"} {
      lappend lines [format "  %s  %s (%s)" [ns [get_property $point arrival]] [get_full_name $pin] \
        [get_property [get_cells -of_objects $pin] ref_name]]
    }
  }
  lappend lines [format "  %s  %s" [ns [get_property $path arrival]] [get_full_name [get_property $path endpoint]]]
}

# SRAM READS
# From each macro's clock pin through its read data to the first register.
# The clock-to-output and the time from the pin into the register are given
# apart, since the margin is spent on the second.
if {$mode eq "func"} {
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [$inst getName]
    }
  }
  if {[llength $macros] == 0} {
    stop "no SRAM macros in the database"
  }
  lappend lines "" "SRAM reads, worst $check path of each macro (ns)" \
    [format "%-28s %-12s %7s %7s %7s  %s" macro "pin" "clk-out" "to reg" slack "register"]
  foreach name [lsort $macros] {
    set clock_pin [get_pins $name/$::env(SRAM_CLOCK_PIN)]
    set paths [find_timing_paths -from $clock_pin -through [get_pins $name/$::env(SRAM_OUTPUT_PIN)*] \
      -path_delay $delay -group_path_count 1]
    if {[llength $paths] == 0} {
      stop "no $check path from $name through $::env(SRAM_OUTPUT_PIN) to a register"
    }
    set path [lindex $paths 0]
    set points [get_property $path points]
    set output [lindex $points 0]
    set clock_arrival [get_property $clock_pin [dict get {max arrival_max_rise min arrival_min_rise} $delay]]
    set output_arrival [get_property $output arrival]
    lappend lines [format "%-28s %-12s %s %s %s  %s" $name [get_property [get_property $output pin] name] \
      [ns [expr {$output_arrival - $clock_arrival}]] [ns [expr {[get_property $path arrival] - $output_arrival}]] \
      [ns [get_property $path slack]] [get_full_name [get_property $path endpoint]]]
  }
}

set report [open $::env(WORST_PATHS_OUT) w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
