source $::env(FLOW_DIR)/open_stage.tcl
source $::env(FLOW_DIR)/pin_edges.tcl

if {$::env(PIN_POSITIONS) eq ""} {
  # PIN EDGES
  # A layout whose pins are not yet fixed takes them on the edges that
  # PIN_EDGES gives. The placer puts them there now and again after the first
  # placement, by the cells they serve.
  set count [constrain_pin_edges $block]
  place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V) {*}[macro_pin_exclusions $block]
  puts "pins on their edges, not yet fixed: $count"
} else {
  # PIN POSITIONS
  # Every signal pin goes exactly where the macro's released layout has it
  # (PIN_POSITIONS; release 2.0's for the standard macro), so that a chip
  # floorplanned for that release takes this one unchanged. The pin placer's
  # own choice would follow the netlist and move them.
  set listed [dict create]
  set file [open $::env(PIN_POSITIONS)]
  while {[gets $file line] >= 0} {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {[llength $line] != 7 || [lindex $line 0] ni {west east south north}} {
      error "pin positions $::env(PIN_POSITIONS): unread line '$line'"
    }
    lassign $line edge name layer x y width height
    if {[$block findBTerm $name] eq "NULL"} {
      error "pin positions: no port $name"
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
    dict set listed $name $edge
  }
  close $file

  set unlisted {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $listed [$bterm getName]]} {
      lappend unlisted [$bterm getName]
    }
  }
  if {$unlisted ne {}} {
    error "pin positions: [llength $unlisted] ports are not in $::env(PIN_POSITIONS), such as [lrange $unlisted 0 2]"
  }
  puts "pins at the positions of $::env(PIN_POSITIONS): [dict size $listed]"
}

source $::env(FLOW_DIR)/save_stage.tcl
