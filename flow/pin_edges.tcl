# PIN EDGES
# PIN_EDGES lists groups of ports, each as EDGE:FROM-TO=PATTERN,PATTERN...
# with the stretch of the edge in microns from its south or west end. Every
# signal port must match exactly one group. constrain_pin_edges hands the
# groups to the pin placer, which names the edges top, bottom, left and
# right, and returns the number of ports.
array set ::placer_edge {north top south bottom east right west left}

proc pin_edge_groups {} {
  set groups {}
  foreach entry $::env(PIN_EDGES) {
    if {![regexp {^(north|south|east|west):([0-9.]+)-([0-9.]+)=(.+)$} $entry -> edge from to patterns]} {
      error "PIN_EDGES: unread entry '$entry'"
    }
    lappend groups [list $edge $from $to [split $patterns ,]]
  }
  return $groups
}

proc pin_edge_of {name groups} {
  set found {}
  foreach group $groups {
    foreach pattern [lindex $group 3] {
      if {[string match $pattern $name]} {
        lappend found $group
        break
      }
    }
  }
  return $found
}

proc constrain_pin_edges {block} {
  set groups [pin_edge_groups]
  set members [dict create]
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set found [pin_edge_of $name $groups]
    if {[llength $found] != 1} {
      error "PIN_EDGES: port $name matches [llength $found] groups, not one"
    }
    dict lappend members [lsearch -exact $groups [lindex $found 0]] $name
    incr count
  }
  dict for {index names} $members {
    lassign [lindex $groups $index] edge from to
    set_io_pin_constraint -pin_names $names -region $::placer_edge($edge):$from-$to
  }
  return $count
}

# EDGES BESIDE MACROS
# The stretches of the die's edges where an SRAM stands flush with the core
# edge, widened by its halo, take no pin: a pin there would have no room to
# reach the core. Returned as -exclude options of the pin placer.
proc macro_pin_exclusions {block} {
  set dbu [[[$block getDb] getTech] getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set halo [expr {round($::env(MACRO_PLACE_HALO) * $dbu)}]
  set options {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set spans {}
    if {[$box xMin] == [$core xMin]} {
      lappend spans west [$box yMin] [$box yMax]
    }
    if {[$box xMax] == [$core xMax]} {
      lappend spans east [$box yMin] [$box yMax]
    }
    if {[$box yMin] == [$core yMin]} {
      lappend spans south [$box xMin] [$box xMax]
    }
    if {[$box yMax] == [$core yMax]} {
      lappend spans north [$box xMin] [$box xMax]
    }
    foreach {edge low high} $spans {
      lappend options -exclude [format "%s:%.2f-%.2f" $::placer_edge($edge) [expr {double($low - $halo) / $dbu}] \
        [expr {double($high + $halo) / $dbu}]]
    }
  }
  return $options
}
