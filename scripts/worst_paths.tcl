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

proc registers_matching {pattern} {
  set found {}
  foreach cell [all_registers -cells] {
    if {[regexp $pattern [get_full_name $cell]]} {
      lappend found $cell
    }
  }
  return $found
}

# Output pins of a path with their arrival, then its end point
proc stages {path} {
  set lines [list "   arrival  output pin (cell)"]
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output"} {
      lappend lines [format "  %s  %s (%s)" [ns [get_property $point arrival]] [get_full_name $pin] \
        [get_property [get_cells -of_objects $pin] ref_name]]
    }
  }
  lappend lines [format "  %s  %s" [ns [get_property $path arrival]] [get_full_name [get_property $path endpoint]]]
  return $lines
}

set cells [lindex [dict get [dict create slow $::env(SLOW_LIB_FILES) fast $::env(FAST_LIB_FILES)] $corner] 0]
set lines [list "$mode mode, $corner corner, $check, parasitics from [file tail $spef], cells from $cells"]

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
  set loop_registers [registers_matching $::env(LOOP_REGISTERS)]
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
    [row $path] {*}[stages $path]
}

# DISCRIMINATOR COMBINE
# From the discriminator's second operand register through the magnitude sum
# into the combined register
if {$mode eq "func" && $corner eq "slow"} {
  set operands [registers_matching $::env(COMBINE_FROM)]
  set sums [registers_matching $::env(COMBINE_TO)]
  if {[llength $operands] == 0 || [llength $sums] == 0} {
    stop "no registers match $::env(COMBINE_FROM) or $::env(COMBINE_TO)"
  }
  set paths [find_timing_paths -from $operands -to $sums -path_delay max -group_path_count 1]
  if {[llength $paths] == 0} {
    stop "no combine path from [llength $operands] operand registers to [llength $sums] combined registers"
  }
  set path [lindex $paths 0]
  lappend lines "" "discriminator combine, worst setup path of [llength $operands] to [llength $sums] registers" \
    [row $path] {*}[stages $path]
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getName]
  }
}
set macros [lsort $macros]

# SRAM READS
# From each macro's clock pin through its read data to the first register.
# The clock-to-output and the time from the pin into the register are given
# apart, since the margin is spent on the second.
set arrival [dict get {max arrival_max_rise min arrival_min_rise} $delay]
if {$mode eq "func"} {
  if {[llength $macros] == 0} {
    stop "no SRAM macros in the database"
  }
  lappend lines "" "SRAM reads, worst $check path of each macro (ns)" \
    [format "%-28s %-12s %7s %7s %7s  %s" macro "pin" "clk-out" "to reg" slack "register"]
  set read_paths {}
  foreach name $macros {
    set clock_pin [get_pins $name/$::env(SRAM_CLOCK_PIN)]
    set paths [find_timing_paths -from $clock_pin -through [get_pins $name/$::env(SRAM_OUTPUT_PIN)*] \
      -path_delay $delay -group_path_count 1]
    if {[llength $paths] == 0} {
      stop "no $check path from $name through $::env(SRAM_OUTPUT_PIN) to a register"
    }
    set path [lindex $paths 0]
    dict set read_paths $name $path
    set points [get_property $path points]
    set output [lindex $points 0]
    set clock_arrival [get_property $clock_pin $arrival]
    set output_arrival [get_property $output arrival]
    lappend lines [format "%-28s %-12s %s %s %s  %s" $name [get_property [get_property $output pin] name] \
      [ns [expr {$output_arrival - $clock_arrival}]] [ns [expr {[get_property $path arrival] - $output_arrival}]] \
      [ns [get_property $path slack]] [get_full_name [get_property $path endpoint]]]
  }
}

# SRAM CLOCKS AND WRITES
# A larger clock advance of a macro against its read register gives its read
# setup time and takes it from the paths into its address, enable and data
# pins. At hold it is the other way round.
if {$mode eq "func"} {
  lappend lines "" "SRAM clocks and writes, worst $check slack into each group of pins (ns)" \
    [format "%-28s %7s %7s %7s %8s %7s %7s  %s" macro "clock" "reg clk" advance address enable data "worst write pin"]
  foreach name $macros {
    set clock_arrival [get_property [get_pins $name/$::env(SRAM_CLOCK_PIN)] $arrival]
    set register_arrival [get_property [get_property [dict get $read_paths $name] endpoint_clock_pin] $arrival]
    set row [format "%-28s %s %s %s" $name [ns $clock_arrival] [ns $register_arrival] \
      [ns [expr {$register_arrival - $clock_arrival}]]]
    set worst {}
    foreach {group patterns} $::env(SRAM_WRITE_PINS) {
      set pins [get_pins -quiet [lmap pattern [split $patterns ,] {string cat $name/ $pattern}]]
      if {[llength $pins] == 0} {
        stop "$name has no $group pins $patterns"
      }
      set paths [find_timing_paths -to $pins -path_delay $delay -group_path_count 1]
      if {[llength $paths] == 0} {
        stop "no $check path into the $group pins of $name"
      }
      set path [lindex $paths 0]
      append row " [ns [get_property $path slack]]"
      if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
        set worst $path
      }
    }
    lappend lines "$row  [get_property [get_property $worst endpoint] name] from [get_full_name [get_property $worst startpoint]]"
  }
}

# PORTS
# The worst path from each group of inputs and into each group of outputs
if {$mode eq "func" && $corner eq "slow"} {
  lappend lines "" "ports, worst setup path of each group (slack in ns, start point -> end point)"
  foreach {direction option groups} [list input -from $::env(PORT_INPUTS) output -to $::env(PORT_OUTPUTS)] {
    foreach {group patterns} $groups {
      set ports [get_ports -quiet -filter "direction == $direction" [split $patterns ,]]
      if {[llength $ports] == 0} {
        stop "no $direction ports match $patterns"
      }
      set paths [find_timing_paths $option $ports -path_delay max -group_path_count 1]
      if {[llength $paths] == 0} {
        stop "no setup path $option the $group ${direction}s"
      }
      lappend lines [format "%-8s %-9s %s" $direction $group [row [lindex $paths 0]]]
    }
  }
}

# BUS CLOCK AND CROSSINGS
# Register to register, since the ports are given above, and without the
# recovery checks of the asynchronous resets
if {$mode eq "func" && $corner eq "slow"} {
  lappend lines "" "bus clock and crossings, worst setup path between registers (slack in ns, start point -> end point)"
  foreach {launch capture} {axi_clk axi_clk core_clk axi_clk axi_clk core_clk} {
    set paths [find_timing_paths -from [all_registers -clock $launch] -to [all_registers -clock $capture] \
      -path_group $capture -path_delay max -group_path_count 1]
    if {[llength $paths] == 0} {
      stop "no setup path from $launch registers to $capture registers"
    }
    lappend lines [format "%-8s to %-8s %s" $launch $capture [row [lindex $paths 0]]]
  }
}

# SLACK BY UNIT AND CLASS
# Every timed endpoint once, with its worst setup path. The endpoint's unit is
# that of its cell (top for ports), and its class that of the path.
proc path_class {path macros} {
  set start [get_property $path startpoint]
  set end [get_full_name [get_property $path endpoint]]
  set start_cell [string range [get_full_name $start] 0 [string last / [get_full_name $start]]-1]
  set end_cell [string range $end 0 [string last / $end]-1]
  if {[$path is_path_delay]} {
    return "reset bound"
  } elseif {[$path path_group_name] eq "asynchronous"} {
    return "recovery"
  } elseif {[get_property $start is_port]} {
    return "input port"
  } elseif {[$path is_output_delay]} {
    return "output port"
  } elseif {$start_cell in $macros} {
    return "SRAM read"
  } elseif {$end_cell in $macros} {
    return "SRAM write"
  } elseif {[string match */SCD $end]} {
    return "scan chain"
  }
  set launch [get_name [get_property $path startpoint_clock]]
  set capture [get_name [get_property $path endpoint_clock]]
  if {$launch eq "core_clk" && $capture eq "core_clk"} {
    return "core"
  } elseif {$launch eq "axi_clk" && $capture eq "axi_clk"} {
    return "bus"
  } elseif {$launch eq "core_clk" && $capture eq "axi_clk"} {
    return "core to bus"
  } elseif {$launch eq "axi_clk" && $capture eq "core_clk"} {
    return "bus to core"
  }
  stop "no class for the path [row $path] ($launch to $capture)"
}

proc slack_table {title label keys tallies} {
  set lines [list "" $title \
    [format "%-13s %9s %7s %9s %7s %8s  %s" $label endpoints failing "TNS" near worst "worst path"]]
  foreach key $keys {
    if {![dict exists $tallies $key]} {
      stop "no endpoint in $label $key"
    }
    set tally [dict get $tallies $key]
    set worst [dict get $tally worst]
    lappend lines [format "%-13s %9d %7d %9.3f %7d %s  %s -> %s" $key [dict get $tally endpoints] \
      [dict get $tally failing] [dict get $tally tns] [dict get $tally near] [ns [get_property $worst slack]] \
      [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
  }
  return $lines
}

if {$mode eq "func" && $corner eq "slow"} {
  set near $::env(SLACK_NEAR)
  set classes {core "SRAM read" "SRAM write" "scan chain" "input port" "output port" bus "core to bus" "bus to core" \
    recovery "reset bound"}
  set units {}
  foreach unit $::env(SLACK_UNITS) {
    lassign [split $unit =] name pattern
    lappend units $name $pattern
  }
  set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    stop "no timed endpoints"
  }
  set by_unit {}
  set by_class {}
  set seen {}
  set below {}
  foreach path $ends {
    set end [get_full_name [get_property $path endpoint]]
    if {[dict exists $seen $end]} {
      stop "$end ends paths of two groups"
    }
    dict set seen $end 1
    set unit top
    if {![get_property [get_property $path endpoint] is_port]} {
      foreach {name pattern} $units {
        if {[regexp $pattern $end]} {
          set unit $name
          break
        }
      }
    }
    set class [path_class $path $macros]
    set slack [get_property $path slack]
    if {$slack < $near} {
      dict incr below "$unit/$class"
    }
    foreach {table key} [list by_unit $unit by_class $class] {
      if {![dict exists [set $table] $key]} {
        dict set $table $key [dict create endpoints 0 failing 0 tns 0.0 near 0 worst $path]
      }
      set tally [dict get [set $table] $key]
      dict incr tally endpoints
      if {$slack < 0} {
        dict incr tally failing
        dict set tally tns [expr {[dict get $tally tns] + $slack}]
      } elseif {$slack < $near} {
        dict incr tally near
      }
      if {$slack < [get_property [dict get $tally worst] slack]} {
        dict set tally worst $path
      }
      dict set $table $key $tally
    }
  }
  set unit_names [lmap {name pattern} $units {set name}]
  lappend unit_names top
  lappend lines {*}[slack_table \
    "setup slack by unit, [llength $ends] endpoints (failing below 0, near from 0 to $near ns, TNS in ns)" \
    unit $unit_names $by_unit]
  lappend lines {*}[slack_table "setup slack by class of each endpoint's worst path" class $classes $by_class]

  # Endpoints failing or near, unit against class
  set header [format "%-13s" unit]
  foreach class $classes {
    append header [format " %11s" $class]
  }
  lappend lines "" "endpoints failing or near by unit and class" $header
  foreach unit $unit_names {
    set row [format "%-13s" $unit]
    foreach class $classes {
      append row [format " %11s" [expr {[dict exists $below $unit/$class] ? [dict get $below $unit/$class] : "-"}]]
    }
    lappend lines $row
  }
}

set report [open $::env(WORST_PATHS_OUT) w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
